// Resolve engine: reads and clears the tile, averages it and writes it over AXI4.
module efb_resolve (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  output logic         rb0_start,
  output logic         rb0_read_en,
  output logic [7:0]   rb0_read_row,
  output logic         rb0_read_pair,
  output logic         rb0_read_last,
  output logic         rb0_clear_en,
  output logic [7:0]   rb0_clear_row,
  output logic [3:0]   rb0_clear_mask,
  input  logic [255:0] rb0_data,
  input  logic         rb0_data_valid,

  output logic         rb1_start,
  output logic         rb1_read_en,
  output logic [7:0]   rb1_read_row,
  output logic         rb1_read_pair,
  output logic         rb1_read_last,
  output logic         rb1_clear_en,
  output logic [7:0]   rb1_clear_row,
  output logic [3:0]   rb1_clear_mask,
  input  logic [255:0] rb1_data,
  input  logic         rb1_data_valid,

  output logic         rb2_start,
  output logic         rb2_read_en,
  output logic [7:0]   rb2_read_row,
  output logic         rb2_read_pair,
  output logic         rb2_read_last,
  output logic         rb2_clear_en,
  output logic [7:0]   rb2_clear_row,
  output logic [3:0]   rb2_clear_mask,
  input  logic [255:0] rb2_data,
  input  logic         rb2_data_valid,

  output logic         rb3_start,
  output logic         rb3_read_en,
  output logic [7:0]   rb3_read_row,
  output logic         rb3_read_pair,
  output logic         rb3_read_last,
  output logic         rb3_clear_en,
  output logic [7:0]   rb3_clear_row,
  output logic [3:0]   rb3_clear_mask,
  input  logic [255:0] rb3_data,
  input  logic         rb3_data_valid,

  input  logic         tile_start,
  input  logic         tile_clear_only,
  input  logic [8:0]   tile_index,
  input  logic [1:0]   cfg_format,
  input  logic [31:0]  cfg_base,
  input  logic [31:0]  cfg_pitch,
  output logic         tile_busy,
  output logic         tile_pass_done,
  output logic         tile_done,
  output logic [8:0]   tile_done_index,
  output logic         tile_done_error,

  output logic         axi_awvalid,
  output logic [31:8]  axi_awaddr,
  input  logic         axi_awready,
  output logic         axi_wvalid,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_bready
);

  assign scan_out = 6'b000000;

  // RESET
  // The reset pin is registered here and drives the tree of the partition from this flop.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // TILE INPUTS
  logic        start;
  logic        start_clear_only;
  logic [8:0]  start_index;
  logic [1:0]  start_format;
  logic [23:0] start_base;
  logic [23:0] start_pitch;

  always_ff @(posedge core_clk) begin
    if (!rst_n) start <= 1'b0;
    else             start <= tile_start;
  end

  always_ff @(posedge core_clk) begin
    start_clear_only <= tile_clear_only;
    start_index      <= tile_index;
    start_format     <= cfg_format;
    start_base       <= cfg_base[31:8];
    start_pitch      <= cfg_pitch[31:8];
  end

  // PASS SEQUENCER
  logic [2:0]  drain_chunk;
  logic [5:0]  drain_address;
  logic        drain_blocked;
  logic        capture_enable;
  logic [3:0]  rb_start;
  logic [3:0]  rb_read_en;
  logic [31:0] rb_read_row;
  logic [3:0]  rb_read_pair;
  logic [3:0]  rb_read_last;
  logic [3:0]  rb_clear_en;
  logic [31:0] rb_clear_row;
  logic [15:0] rb_clear_mask;

  efb_resolve_seq u_seq (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .start           (start),
    .start_clear_only(start_clear_only),
    .tile_busy       (tile_busy),
    .tile_pass_done  (tile_pass_done),
    .drain_chunk     (drain_chunk),
    .drain_address   (drain_address),
    .drain_blocked   (drain_blocked),
    .capture_enable  (capture_enable),
    .rb_start        (rb_start),
    .rb_read_en      (rb_read_en),
    .rb_read_row     (rb_read_row),
    .rb_read_pair    (rb_read_pair),
    .rb_read_last    (rb_read_last),
    .rb_clear_en     (rb_clear_en),
    .rb_clear_row    (rb_clear_row),
    .rb_clear_mask   (rb_clear_mask)
  );

  assign rb0_start      = rb_start[0];
  assign rb0_read_en    = rb_read_en[0];
  assign rb0_read_row   = rb_read_row[7:0];
  assign rb0_read_pair  = rb_read_pair[0];
  assign rb0_read_last  = rb_read_last[0];
  assign rb0_clear_en   = rb_clear_en[0];
  assign rb0_clear_row  = rb_clear_row[7:0];
  assign rb0_clear_mask = rb_clear_mask[3:0];

  assign rb1_start      = rb_start[1];
  assign rb1_read_en    = rb_read_en[1];
  assign rb1_read_row   = rb_read_row[15:8];
  assign rb1_read_pair  = rb_read_pair[1];
  assign rb1_read_last  = rb_read_last[1];
  assign rb1_clear_en   = rb_clear_en[1];
  assign rb1_clear_row  = rb_clear_row[15:8];
  assign rb1_clear_mask = rb_clear_mask[7:4];

  assign rb2_start      = rb_start[2];
  assign rb2_read_en    = rb_read_en[2];
  assign rb2_read_row   = rb_read_row[23:16];
  assign rb2_read_pair  = rb_read_pair[2];
  assign rb2_read_last  = rb_read_last[2];
  assign rb2_clear_en   = rb_clear_en[2];
  assign rb2_clear_row  = rb_clear_row[23:16];
  assign rb2_clear_mask = rb_clear_mask[11:8];

  assign rb3_start      = rb_start[3];
  assign rb3_read_en    = rb_read_en[3];
  assign rb3_read_row   = rb_read_row[31:24];
  assign rb3_read_pair  = rb_read_pair[3];
  assign rb3_read_last  = rb_read_last[3];
  assign rb3_clear_en   = rb_clear_en[3];
  assign rb3_clear_row  = rb_clear_row[31:24];
  assign rb3_clear_mask = rb_clear_mask[15:12];

  // AVERAGE AND FORMAT
  logic [3:0]   slot_format;
  logic [1:0]   write_next;
  logic [1:0]   fill_next;
  logic [1:0]   write_enable;
  logic [5:0]   write_address;
  logic [255:0] write_data;

  efb_resolve_avg u_avg (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_en        (scan_en),
    .capture_enable (capture_enable),
    .read_data      ({rb3_data, rb2_data, rb1_data, rb0_data}),
    .read_valid     ({rb3_data_valid, rb2_data_valid, rb1_data_valid, rb0_data_valid}),
    .slot_format    (slot_format),
    .write_next     (write_next),
    .fill_next      (fill_next),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // STAGING AND WRITE DATA
  logic burst_done;

  efb_resolve_stage u_stage (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .write_next    (write_next),
    .fill_next     (fill_next),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .drain_chunk   (drain_chunk),
    .drain_address (drain_address),
    .drain_blocked (drain_blocked),
    .burst_done    (burst_done),
    .axi_wvalid    (axi_wvalid),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_wready    (axi_wready)
  );

  // WRITE ADDRESS AND RESPONSES
  efb_resolve_axi u_axi (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .start           (start),
    .start_clear_only(start_clear_only),
    .start_index     (start_index),
    .start_format    (start_format),
    .start_base      (start_base),
    .start_pitch     (start_pitch),
    .tile_done       (tile_done),
    .tile_done_index (tile_done_index),
    .tile_done_error (tile_done_error),
    .slot_format     (slot_format),
    .burst_done      (burst_done),
    .axi_awvalid     (axi_awvalid),
    .axi_awaddr      (axi_awaddr),
    .axi_awready     (axi_awready),
    .axi_bvalid      (axi_bvalid),
    .axi_bresp       (axi_bresp),
    .axi_bready      (axi_bready)
  );

endmodule
