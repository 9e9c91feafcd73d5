rtl/common/fbb_pkg.sv
rtl/common/clock_gate.sv
sim/ICGx1_ASAP7_75t_R.v
rtl/partition/word_emitter.sv
rtl/partition/egress_stage.sv
tb/egress_packing_tb.sv
