# the four tools and their command lines; the rest of the build names none of them

SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# flops map to DFFHQN only, which has a scan twin (SDFH); DFFHQx4, the
# negative-edge and asynchronous-reset flops have none. Scan flops come in by
# the swap after the floorplan, and clock gates only from the RTL's wrapper.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# $(call synthesize,TOP,SOURCES,SDC,NETLIST,BLACKBOXES)
synthesize = THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
  SYNTH_NETLIST=$(4) SYNTH_STAGES=$(dir $(4))stages SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SLOW_LIB_FILES)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  $(SYNTHESIS) tools/synth.tcl > $(dir $(4))synth.log 2>&1

# $(call run_stage,SCRIPT,LOG): one stage of the layout flow in the router's own session,
# with the procedures that give the router's own options by purpose
ROUTER_HOOKS := tools/router.tcl
run_stage = ROUTER_HOOKS=$(ROUTER_HOOKS) $(PLACE_ROUTE) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call prove_equal,LEVEL,NETLIST,WORKDIR,BLACKBOXES,SOURCES); the synthesis
# stages of the level guide the proof
prove_equal = tools/equivalence.sh $(1) $(2) $(BUILD)/$(1)/stages $(3) "$(EQUIV_LIBS)" "$(4)" $(5)

# $(call simulate,BENCH,FILES,CACHE): a testbench in the simulator, four states
# and zero delay, with the cells' timing checks off; $error ends it with exit 1
simulate = $(SIMULATOR) sim --top $(1) -nospecify --threads $(CHECK_THREADS) --cache $(3) $(2)
