// Core reset synchronizer with asynchronous assertion and a test-mode bypass.
module efb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The bypass is built as (stage2 | test_mode) & (rst_n_in | !test_mode)
  // with both terms kept, so that with test_mode at 0 no gate passes
  // rst_n_in on to rst_n_out: a plain multiplexer may be mapped with its
  // consensus term (rst_n_in & stage2), which leaves such a path.
  (* keep *) logic held_by_test;
  (* keep *) logic bypassed;

  assign held_by_test = stage2 | test_mode;
  assign bypassed     = rst_n_in | !test_mode;
  assign rst_n_out    = held_by_test & bypassed;

endmodule
