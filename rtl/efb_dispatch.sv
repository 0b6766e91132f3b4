// Crossbar from the two quad ports to the four slice buses, with credits per slice.
module efb_dispatch (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // PORT HEADS
  input  logic [1:0]    head_valid,
  input  logic [1:0]    head_marker,
  input  logic [1:0]    head0_slice,
  input  logic [1:0]    head1_slice,
  input  logic [594:0]  head0_entry,
  input  logic [594:0]  head1_entry,
  output logic [1:0]    pop,

  // SLICE BUSES
  output logic [3:0]    quad_valid,
  output logic [2387:0] quad_data,       // 4 x 597 bits, slice s at 597s
  input  logic [3:0]    quad_credit,

  output logic          credits_home
);

  logic [3:0] credit_return;
  logic [3:0] available;
  logic [3:0] request0;
  logic [3:0] request1;
  logic [3:0] grant0;
  logic [3:0] grant1;
  logic [3:0] send;
  logic [3:0] prefer1;
  logic [3:0] sent0;
  logic [3:0] sent1;
  logic [3:0] sent0_next;
  logic [3:0] sent1_next;
  logic [3:0] bus_clk;
  logic [3:0] full;

  // PER SLICE ARBITER, CREDITS AND BUS REGISTER
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [2:0]   credits;
    logic [596:0] bus_data;

    assign request0[s] = head_valid[0] && (head_marker[0] ? !sent0[s] : head0_slice == 2'(s));
    assign request1[s] = head_valid[1] && (head_marker[1] ? !sent1[s] : head1_slice == 2'(s));

    // A credit captured in the last cycle is usable at once, so a send can follow it by one edge.
    assign available[s] = credits != 3'd0 || credit_return[s];

    assign grant0[s] = available[s] && request0[s] && (!request1[s] || !prefer1[s]);
    assign grant1[s] = available[s] && request1[s] && (!request0[s] || prefer1[s]);
    assign send[s]   = grant0[s] || grant1[s];
    assign full[s]   = credits == 3'd4;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credits          <= 3'd4;
        credit_return[s] <= 1'b0;
        prefer1[s]       <= 1'b0;
        quad_valid[s]    <= 1'b0;
      end else begin
        credits          <= credits - 3'(send[s]) + 3'(credit_return[s]);
        credit_return[s] <= quad_credit[s];
        quad_valid[s]    <= send[s];
        if (send[s]) begin
          prefer1[s] <= grant0[s];
        end
      end
    end

    efb_clock_gate u_bus_gate (
      .clk       (core_clk),
      .enable    (send[s]),
      .scan_en   (scan_en),
      .gated_clk (bus_clk[s])
    );

    // Marker tokens carry only the marker and port bits, so the quad fields are masked to zero.
    always_ff @(posedge bus_clk[s]) begin
      bus_data[594:0] <= ({595{grant0[s] && !head_marker[0]}} & head0_entry)
                       | ({595{grant1[s] && !head_marker[1]}} & head1_entry);
      bus_data[595]   <= (grant0[s] && head_marker[0]) || (grant1[s] && head_marker[1]);
      bus_data[596]   <= grant1[s];
    end

    assign quad_data[597*s +: 597] = bus_data;
  end

  assign credits_home = &full;

  // PORT POP AND MARKER MASKS
  assign sent0_next = sent0 | grant0;
  assign sent1_next = sent1 | grant1;

  assign pop[0] = head_marker[0] ? sent0_next == 4'hF : |grant0;
  assign pop[1] = head_marker[1] ? sent1_next == 4'hF : |grant1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sent0 <= 4'd0;
      sent1 <= 4'd0;
    end else begin
      if (pop[0]) begin
        sent0 <= 4'd0;
      end else if (head_marker[0]) begin
        sent0 <= sent0_next;
      end
      if (pop[1]) begin
        sent1 <= 4'd0;
      end else if (head_marker[1]) begin
        sent1 <= sent1_next;
      end
    end
  end

endmodule
