// Shader export pipe model that offers queued quads on one port.
module efb_quad_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,
  output logic         valid,
  output logic [559:0] data
);
  import efb_tb_pkg::*;

  quad_word_t words [$];
  int         gaps  [$];
  int         idle_cycles;

  function automatic void push(quad_word_t word, int gap);
    words.push_back(word);
    gaps.push_back(gap);
  endfunction

  function automatic int pending();
    return words.size() + int'(valid);
  endfunction

  // Offer the head after its gap and hold it until taken
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words.delete();
      gaps.delete();
      idle_cycles = 0;
      valid <= 1'b0;
    end else begin
      if (!valid || ready) begin
        if (words.size() > 0 && idle_cycles >= gaps[0]) begin
          valid <= 1'b1;
          data  <= words.pop_front();
          void'(gaps.pop_front());
          idle_cycles = 0;
        end else begin
          valid <= 1'b0;
          idle_cycles = idle_cycles + 1;
        end
      end
    end
  end

endmodule
