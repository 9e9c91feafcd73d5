module sub_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        push_first,
  input  logic [13:0] first_entry,
  input  logic        push_second,
  input  logic [13:0] second_entry,
  output logic        room_one,
  output logic        room_two,

  input  logic        drain,
  input  logic        clear_start,
  input  logic        sweep_start,

  output logic        word_valid,
  output logic [7:0]  word_row,
  output logic [63:0] word,
  input  logic        word_pop,

  output logic        id_taken,
  output logic        id_hit,
  output logic        evicted,
  output logic        drained,
  output logic        walk_idle
);

  logic head_valid;
  logic [13:0] head;

  logic evict;
  logic evict_ready;
  logic [7:0] evict_row;
  logic [63:0] evict_mask;
  logic buffer_empty;

  logic [2:0] word_count;
  logic push_word;
  logic [7:0] push_row;
  logic [63:0] push_bits;

  logic next_enable;
  logic next_write;
  logic [63:0] next_write_data;
  logic [63:0] next_read_data;
  logic visited_enable;
  logic visited_write;
  logic [63:0] visited_write_data;
  logic [63:0] visited_read_data;
  logic [7:0] address;

  logic writeback_busy;
  logic walk_busy;

  subbank_queue u_queue (
    .clk(clk),
    .reset(reset),
    .push_first(push_first),
    .first_entry(first_entry),
    .push_second(push_second),
    .second_entry(second_entry),
    .room_one(room_one),
    .room_two(room_two),
    .head_valid(head_valid),
    .head(head),
    .pop(id_taken)
  );

  pending_word_buffer u_pending (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .id_valid(head_valid),
    .id_row(head[13:6]),
    .id_bit(head[5:0]),
    .id_taken(id_taken),
    .id_hit(id_hit),
    .drain(drain),
    .evict_ready(evict_ready),
    .evict(evict),
    .evict_row(evict_row),
    .evict_mask(evict_mask),
    .empty(buffer_empty)
  );

  subbank_controller u_controller (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .evict(evict),
    .evict_row(evict_row),
    .evict_mask(evict_mask),
    .evict_ready(evict_ready),
    .clear_start(clear_start),
    .sweep_start(sweep_start),
    .word_count(word_count),
    .word_push(push_word),
    .word_row(push_row),
    .word(push_bits),
    .next_enable(next_enable),
    .next_write(next_write),
    .next_write_data(next_write_data),
    .next_read_data(next_read_data),
    .visited_enable(visited_enable),
    .visited_write(visited_write),
    .visited_write_data(visited_write_data),
    .visited_read_data(visited_read_data),
    .address(address),
    .writeback_busy(writeback_busy),
    .walk_busy(walk_busy)
  );

  sram_256x64 u_next_ram (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(next_enable),
    .write_enable(next_write),
    .address(address),
    .write_data(next_write_data),
    .read_data(next_read_data)
  );

  sram_256x64 u_visited_ram (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(visited_enable),
    .write_enable(visited_write),
    .address(address),
    .write_data(visited_write_data),
    .read_data(visited_read_data)
  );

  word_queue u_word_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(push_word),
    .push_row(push_row),
    .push_word(push_bits),
    .count(word_count),
    .head_valid(word_valid),
    .head_row(word_row),
    .head_word(word),
    .pop(word_pop)
  );

  assign evicted = evict;
  assign drained = !head_valid & buffer_empty & !writeback_busy;
  assign walk_idle = !walk_busy & !word_valid;

endmodule
