// Scan shift run of the stitched sga netlist, every chain at once
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 100;

  // chain_length, chain_invert, chain_on_ring and MAX_LENGTH of this netlist
  `include "scan_chains.svh"

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic       job_ready;
  logic       graph_ready;
  logic       result_valid;
  logic [63:0] result_data;
  logic       ring_out_valid;
  logic [15:0] ring_out_data;

  // both clocks at 100 MHz, ring_clk 3 ns behind
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  sga dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .job_valid      (1'b0),
    .job_ready      (job_ready),
    .job_data       (128'b0),
    .graph_valid    (1'b0),
    .graph_ready    (graph_ready),
    .graph_data     (128'b0),
    .result_valid   (result_valid),
    .result_ready   (1'b0),
    .result_data    (result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int finished = 0;

  // Each chain gets its own pseudo-random pattern on the falling edge and is
  // sampled just before that, so after m rising edges scan_out carries
  // pattern bit m - length, inverted when the chain inverts.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    logic        chain_clk;
    logic        history [0:MAX_LENGTH + PATTERN_BITS];
    logic [15:0] lfsr = 16'hace1 ^ (16'h1357 * (k + 1));
    logic        expected;
    int          edges = 0;
    int          compared = 0;
    int          mismatches = 0;
    int          first_mismatch = -1;
    bit          done = 1'b0;

    assign chain_clk = chain_on_ring(k) ? ring_clk : clk;

    always @(negedge chain_clk) begin
      if (!done) begin
        if (edges >= chain_length(k)) begin
          expected = history[edges - chain_length(k)] ^ chain_invert(k);
          if (scan_out[k] !== expected) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = edges - chain_length(k);
            end
          end
          compared++;
          if (compared == PATTERN_BITS) begin
            $display("SCAN chain %0d compared %0d mismatches %0d first %0d", k, compared, mismatches, first_mismatch);
            done = 1'b1;
            finished++;
          end
        end
        history[edges] = lfsr[0];
        scan_in[k] = lfsr[0];
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        edges++;
      end
    end
  end

  // results, or a time-out when a chain never fills
  initial begin
    fork
      wait (finished == CHAINS);
      #((MAX_LENGTH + PATTERN_BITS + 20) * 10.0);
    join_any
    if (finished != CHAINS) begin
      $display("SCAN TIMEOUT only %0d of %0d chains compared", finished, CHAINS);
    end
    $finish;
  end

endmodule
