// Embedded framebuffer top level: quad ports, dispatch, tile control, registers and AXI4 slices.
module efb_top (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out,

  // SHADER EXPORT PORTS
  input  logic         quad0_valid,
  input  logic [559:0] quad0_data,
  output logic         quad0_ready,
  input  logic         quad1_valid,
  input  logic [559:0] quad1_data,
  output logic         quad1_ready,

  // RASTERIZER BUS
  output logic         rast_valid,
  output logic [63:0]  rast_data,
  input  logic         rast_ready,

  // AXI4 WRITE PORT
  output logic         axi_awvalid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  input  logic         axi_awready,
  output logic         axi_wvalid,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_bready,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // RESETS
  // Every gated output has a synchronizer of its own, placed beside its pin, so that its gate is
  // driven by a flop next to it rather than through the reset tree.
  logic       rst_n;
  logic [1:0] quad_rst_n;
  logic [2:0] axi_rst_n;                 // AW, W, B
  logic       east_rst_n;

  efb_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  efb_reset_sync u_reset_sync_quad0 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (quad_rst_n[0])
  );

  efb_reset_sync u_reset_sync_quad1 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (quad_rst_n[1])
  );

  efb_reset_sync u_reset_sync_aw (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n[0])
  );

  efb_reset_sync u_reset_sync_w (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n[1])
  );

  efb_reset_sync u_reset_sync_b (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n[2])
  );

  efb_reset_sync u_reset_sync_east (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (east_rst_n)
  );

  // REGISTER FILE AND AHB-LITE
  logic         request;
  logic [9:0]   request_address;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  read_data;
  logic         answer_error;
  logic [6:0]   tile_status;
  logic         bresp_error;
  logic         clear_command;
  logic [31:0]  clear_color;
  logic [31:0]  clear_zs;
  logic [1:0]   resolve_format;
  logic [23:0]  rt_base;
  logic [15:0]  rt_pitch;
  logic [415:0] state_ds;
  logic [399:0] state_cb;

  efb_ahb_slave u_ahb_slave (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .answer_error    (answer_error),
    .core_rst_n      (rst_n)
  );

  efb_regfile u_regfile (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .answer_error    (answer_error),
    .tile_status     (tile_status),
    .axi_error_set   (bresp_error),
    .clear_command   (clear_command),
    .clear_color     (clear_color),
    .clear_zs        (clear_zs),
    .resolve_format  (resolve_format),
    .rt_base         (rt_base),
    .rt_pitch        (rt_pitch),
    .state_ds        (state_ds),
    .state_cb        (state_cb)
  );

  // QUAD PORTS
  logic [1:0]   port_ready;
  logic [1:0]   port_open_next;
  logic [1:0]   marker_taken;
  logic [1:0]   port_empty;
  logic [1:0]   head_valid;
  logic [1:0]   head_marker;
  logic [1:0]   head0_slice;
  logic [1:0]   head1_slice;
  logic [594:0] head0_entry;
  logic [594:0] head1_entry;
  logic [1:0]   pop;

  efb_quad_port u_port0 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .quad_valid   (quad0_valid),
    .quad_data    (quad0_data[550:0]),
    .quad_ready   (port_ready[0]),
    .open_next    (port_open_next[0]),
    .marker_taken (marker_taken[0]),
    .empty        (port_empty[0]),
    .state_ds     (state_ds),
    .state_cb     (state_cb),
    .head_valid   (head_valid[0]),
    .head_marker  (head_marker[0]),
    .head_slice   (head0_slice),
    .head_entry   (head0_entry),
    .pop          (pop[0])
  );

  efb_quad_port u_port1 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .quad_valid   (quad1_valid),
    .quad_data    (quad1_data[550:0]),
    .quad_ready   (port_ready[1]),
    .open_next    (port_open_next[1]),
    .marker_taken (marker_taken[1]),
    .empty        (port_empty[1]),
    .state_ds     (state_ds),
    .state_cb     (state_cb),
    .head_valid   (head_valid[1]),
    .head_marker  (head_marker[1]),
    .head_slice   (head1_slice),
    .head_entry   (head1_entry),
    .pop          (pop[1])
  );

  // The synchronizer output drops at the reset assertion, ahead of the flops behind these outputs.
  assign quad0_ready = port_ready[0] && quad_rst_n[0];
  assign quad1_ready = port_ready[1] && quad_rst_n[1];

  // DISPATCH
  logic [3:0]    quad_valid;
  logic [2387:0] quad_data;
  logic [3:0]    quad_credit;
  logic          credits_home;

  efb_dispatch u_dispatch (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_marker  (head_marker),
    .head0_slice  (head0_slice),
    .head1_slice  (head1_slice),
    .head0_entry  (head0_entry),
    .head1_entry  (head1_entry),
    .pop          (pop),
    .quad_valid   (quad_valid),
    .quad_data    (quad_data),
    .quad_credit  (quad_credit),
    .credits_home (credits_home)
  );

  // SLICES
  logic [31:0]   clr_color;
  logic [31:0]   clr_zs;
  logic [3:0]    rb_start;
  logic [3:0]    rb_read_en;
  logic [31:0]   rb_read_row;
  logic [3:0]    rb_read_pair;
  logic [3:0]    rb_read_last;
  logic [3:0]    rb_clear_en;
  logic [31:0]   rb_clear_row;
  logic [15:0]   rb_clear_mask;
  logic [1023:0] rb_data;
  logic [3:0]    rb_data_valid;
  logic [95:0]   zb_min;
  logic [95:0]   zb_max;
  logic [3:0]    zb_valid;
  logic [3:0]    slice_drained;
  logic [3:0]    slice_idle;

  efb_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .quad_valid    (quad_valid[0]),
    .quad_data     (quad_data[596:0]),
    .quad_credit   (quad_credit[0]),
    .clr_color     (clr_color),
    .clr_zs        (clr_zs),
    .rb_start      (rb_start[0]),
    .rb_read_en    (rb_read_en[0]),
    .rb_read_row   (rb_read_row[7:0]),
    .rb_read_pair  (rb_read_pair[0]),
    .rb_read_last  (rb_read_last[0]),
    .rb_clear_en   (rb_clear_en[0]),
    .rb_clear_row  (rb_clear_row[7:0]),
    .rb_clear_mask (rb_clear_mask[3:0]),
    .rb_data       (rb_data[255:0]),
    .rb_data_valid (rb_data_valid[0]),
    .zb_min        (zb_min[23:0]),
    .zb_max        (zb_max[23:0]),
    .zb_valid      (zb_valid[0]),
    .drained       (slice_drained[0]),
    .idle          (slice_idle[0])
  );

  efb_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .quad_valid    (quad_valid[1]),
    .quad_data     (quad_data[1193:597]),
    .quad_credit   (quad_credit[1]),
    .clr_color     (clr_color),
    .clr_zs        (clr_zs),
    .rb_start      (rb_start[1]),
    .rb_read_en    (rb_read_en[1]),
    .rb_read_row   (rb_read_row[15:8]),
    .rb_read_pair  (rb_read_pair[1]),
    .rb_read_last  (rb_read_last[1]),
    .rb_clear_en   (rb_clear_en[1]),
    .rb_clear_row  (rb_clear_row[15:8]),
    .rb_clear_mask (rb_clear_mask[7:4]),
    .rb_data       (rb_data[511:256]),
    .rb_data_valid (rb_data_valid[1]),
    .zb_min        (zb_min[47:24]),
    .zb_max        (zb_max[47:24]),
    .zb_valid      (zb_valid[1]),
    .drained       (slice_drained[1]),
    .idle          (slice_idle[1])
  );

  efb_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .quad_valid    (quad_valid[2]),
    .quad_data     (quad_data[1790:1194]),
    .quad_credit   (quad_credit[2]),
    .clr_color     (clr_color),
    .clr_zs        (clr_zs),
    .rb_start      (rb_start[2]),
    .rb_read_en    (rb_read_en[2]),
    .rb_read_row   (rb_read_row[23:16]),
    .rb_read_pair  (rb_read_pair[2]),
    .rb_read_last  (rb_read_last[2]),
    .rb_clear_en   (rb_clear_en[2]),
    .rb_clear_row  (rb_clear_row[23:16]),
    .rb_clear_mask (rb_clear_mask[11:8]),
    .rb_data       (rb_data[767:512]),
    .rb_data_valid (rb_data_valid[2]),
    .zb_min        (zb_min[71:48]),
    .zb_max        (zb_max[71:48]),
    .zb_valid      (zb_valid[2]),
    .drained       (slice_drained[2]),
    .idle          (slice_idle[2])
  );

  efb_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .quad_valid    (quad_valid[3]),
    .quad_data     (quad_data[2387:1791]),
    .quad_credit   (quad_credit[3]),
    .clr_color     (clr_color),
    .clr_zs        (clr_zs),
    .rb_start      (rb_start[3]),
    .rb_read_en    (rb_read_en[3]),
    .rb_read_row   (rb_read_row[31:24]),
    .rb_read_pair  (rb_read_pair[3]),
    .rb_read_last  (rb_read_last[3]),
    .rb_clear_en   (rb_clear_en[3]),
    .rb_clear_row  (rb_clear_row[31:24]),
    .rb_clear_mask (rb_clear_mask[15:12]),
    .rb_data       (rb_data[1023:768]),
    .rb_data_valid (rb_data_valid[3]),
    .zb_min        (zb_min[95:72]),
    .zb_max        (zb_max[95:72]),
    .zb_valid      (zb_valid[3]),
    .drained       (slice_drained[3]),
    .idle          (slice_idle[3])
  );

  // TILE CONTROL
  logic        tile_start;
  logic        tile_clear_only;
  logic [8:0]  tile_index;
  logic [1:0]  cfg_format;
  logic [31:0] cfg_base;
  logic [31:0] cfg_pitch;
  logic        tile_busy;
  logic        tile_pass_done;
  logic        tile_done;
  logic [8:0]  tile_done_index;
  logic        tile_done_error;
  logic        rast_valid_reg;

  efb_tile_ctrl u_tile_ctrl (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .marker_taken    (marker_taken),
    .port_empty      (port_empty),
    .port_open_next  (port_open_next),
    .marker0_tile    (quad0_data[559:551]),
    .credits_home    (credits_home),
    .slice_drained   (slice_drained),
    .slice_idle      (slice_idle),
    .zb_valid        (zb_valid),
    .zb_min          (zb_min),
    .zb_max          (zb_max),
    .clr_color       (clr_color),
    .clr_zs          (clr_zs),
    .tile_start      (tile_start),
    .tile_clear_only (tile_clear_only),
    .tile_index      (tile_index),
    .cfg_format      (cfg_format),
    .cfg_base        (cfg_base),
    .cfg_pitch       (cfg_pitch),
    .tile_busy       (tile_busy),
    .tile_pass_done  (tile_pass_done),
    .tile_done       (tile_done),
    .tile_done_index (tile_done_index),
    .tile_done_error (tile_done_error),
    .clear_command   (clear_command),
    .clear_color     (clear_color),
    .clear_zs        (clear_zs),
    .resolve_format  (resolve_format),
    .rt_base         (rt_base),
    .rt_pitch        (rt_pitch),
    .status          (tile_status),
    .rast_valid      (rast_valid_reg),
    .rast_data       (rast_data),
    .rast_ready      (rast_ready)
  );

  assign rast_valid = rast_valid_reg && east_rst_n;

  // RESOLVE
  logic         resolve_awvalid;
  logic [31:8]  resolve_awaddr;
  logic         resolve_awready;
  logic         resolve_wvalid;
  logic [255:0] resolve_wdata;
  logic         resolve_wlast;
  logic         resolve_wready;
  logic         resolve_bvalid;
  logic [1:0]   resolve_bresp;
  logic         resolve_bready;

  efb_resolve u_resolve (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[37:32]),
    .scan_out        (scan_out[37:32]),
    .rb0_start       (rb_start[0]),
    .rb0_read_en     (rb_read_en[0]),
    .rb0_read_row    (rb_read_row[7:0]),
    .rb0_read_pair   (rb_read_pair[0]),
    .rb0_read_last   (rb_read_last[0]),
    .rb0_clear_en    (rb_clear_en[0]),
    .rb0_clear_row   (rb_clear_row[7:0]),
    .rb0_clear_mask  (rb_clear_mask[3:0]),
    .rb0_data        (rb_data[255:0]),
    .rb0_data_valid  (rb_data_valid[0]),
    .rb1_start       (rb_start[1]),
    .rb1_read_en     (rb_read_en[1]),
    .rb1_read_row    (rb_read_row[15:8]),
    .rb1_read_pair   (rb_read_pair[1]),
    .rb1_read_last   (rb_read_last[1]),
    .rb1_clear_en    (rb_clear_en[1]),
    .rb1_clear_row   (rb_clear_row[15:8]),
    .rb1_clear_mask  (rb_clear_mask[7:4]),
    .rb1_data        (rb_data[511:256]),
    .rb1_data_valid  (rb_data_valid[1]),
    .rb2_start       (rb_start[2]),
    .rb2_read_en     (rb_read_en[2]),
    .rb2_read_row    (rb_read_row[23:16]),
    .rb2_read_pair   (rb_read_pair[2]),
    .rb2_read_last   (rb_read_last[2]),
    .rb2_clear_en    (rb_clear_en[2]),
    .rb2_clear_row   (rb_clear_row[23:16]),
    .rb2_clear_mask  (rb_clear_mask[11:8]),
    .rb2_data        (rb_data[767:512]),
    .rb2_data_valid  (rb_data_valid[2]),
    .rb3_start       (rb_start[3]),
    .rb3_read_en     (rb_read_en[3]),
    .rb3_read_row    (rb_read_row[31:24]),
    .rb3_read_pair   (rb_read_pair[3]),
    .rb3_read_last   (rb_read_last[3]),
    .rb3_clear_en    (rb_clear_en[3]),
    .rb3_clear_row   (rb_clear_row[31:24]),
    .rb3_clear_mask  (rb_clear_mask[15:12]),
    .rb3_data        (rb_data[1023:768]),
    .rb3_data_valid  (rb_data_valid[3]),
    .tile_start      (tile_start),
    .tile_clear_only (tile_clear_only),
    .tile_index      (tile_index),
    .cfg_format      (cfg_format),
    .cfg_base        (cfg_base),
    .cfg_pitch       (cfg_pitch),
    .tile_busy       (tile_busy),
    .tile_pass_done  (tile_pass_done),
    .tile_done       (tile_done),
    .tile_done_index (tile_done_index),
    .tile_done_error (tile_done_error),
    .axi_awvalid     (resolve_awvalid),
    .axi_awaddr      (resolve_awaddr),
    .axi_awready     (resolve_awready),
    .axi_wvalid      (resolve_wvalid),
    .axi_wdata       (resolve_wdata),
    .axi_wlast       (resolve_wlast),
    .axi_wready      (resolve_wready),
    .axi_bvalid      (resolve_bvalid),
    .axi_bresp       (resolve_bresp),
    .axi_bready      (resolve_bready)
  );

  // AXI4 SLICES
  logic aw_valid;
  logic w_valid;
  logic b_ready;

  efb_axi_slice u_axi_slice (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .resolve_awvalid (resolve_awvalid),
    .resolve_awaddr  (resolve_awaddr),
    .resolve_awready (resolve_awready),
    .resolve_wvalid  (resolve_wvalid),
    .resolve_wdata   (resolve_wdata),
    .resolve_wlast   (resolve_wlast),
    .resolve_wready  (resolve_wready),
    .resolve_bvalid  (resolve_bvalid),
    .resolve_bresp   (resolve_bresp),
    .resolve_bready  (resolve_bready),
    .axi_awvalid     (aw_valid),
    .axi_awaddr      (axi_awaddr[31:8]),
    .axi_awready     (axi_awready),
    .axi_wvalid      (w_valid),
    .axi_wdata       (axi_wdata),
    .axi_wlast       (axi_wlast),
    .axi_wready      (axi_wready),
    .axi_bvalid      (axi_bvalid),
    .axi_bresp       (axi_bresp),
    .axi_bready      (b_ready),
    .bresp_error     (bresp_error)
  );

  assign axi_awvalid = aw_valid && axi_rst_n[0];
  assign axi_wvalid  = w_valid && axi_rst_n[1];
  assign axi_bready  = b_ready && axi_rst_n[2];

  // FIXED AXI4 FIELDS
  assign axi_awaddr[7:0] = 8'h00;
  assign axi_awlen       = 8'd7;
  assign axi_awsize      = 3'd5;
  assign axi_awburst     = 2'd1;
  assign axi_wstrb       = '1;

  // SCAN
  assign scan_out[43:38] = 6'd0;

endmodule
