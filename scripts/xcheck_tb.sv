// Four-state run of sga: no control output is X or Z after both resets
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.588;
  localparam real RING_HALF = 5.0;
  localparam int CLK_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         job_valid = 1'b0;
  logic [127:0] job_data = '0;
  logic         graph_valid = 1'b0;
  logic [127:0] graph_data = '0;
  logic         result_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         job_ready;
  logic         graph_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [8:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  sga dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .graph_valid    (graph_valid),
    .graph_ready    (graph_ready),
    .graph_data     (graph_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'b0),
    .scan_out       (scan_out)
  );

  // checks, from the first edge after each release
  logic checking = 1'b0;
  logic ring_checking = 1'b0;
  int   clk_checks = 0;
  int   ring_checks = 0;
  int   errors = 0;
  int   results = 0;
  int   responses = 0;

  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown({job_ready, graph_ready, result_valid})) begin
        errors++;
        if (errors <= 10) begin
          $display("XCHECK %0t job_ready %b graph_ready %b result_valid %b", $time, job_ready, graph_ready, result_valid);
        end
      end
      if (result_valid === 1'b1 && result_ready) begin
        results++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        if (errors <= 10) begin
          $display("XCHECK %0t ring_out_valid %b", $time, ring_out_valid);
        end
      end
      if (ring_out_valid === 1'b1) begin
        responses++;
      end
    end
  end

  // ring traffic: a status read addressed here, then one for the next node
  initial begin
    wait (ring_checking);
    repeat (4) @(posedge ring_clk);
    #1 ring_in_valid = 1'b1;
    ring_in_data = {4'd0, 2'd1, 2'd2, 8'h00};
    @(posedge ring_clk);
    #1 ring_in_data = {4'd1, 2'd1, 2'd0, 8'h00};
    @(posedge ring_clk);
    #1 ring_in_valid = 1'b0;
  end

  // compute traffic: a two-beat window, one job on it, result backpressure
  initial begin
    wait (checking);
    @(posedge clk);
    #0.1 graph_valid = 1'b1;
    graph_data = '0;
    graph_data[63:0] = {35'd0, 3'd0, 13'd1, 13'd0};
    graph_data[73] = 1'b1;
    do @(posedge clk); while (!graph_ready);
    #0.1 graph_data = '0;
    graph_data[63:0] = 64'h1b1b_1b1b_1b1b_1b1b;
    graph_data[72] = 1'b1;
    graph_data[74] = 1'b1;
    do @(posedge clk); while (!graph_ready);
    #0.1 graph_valid = 1'b0;

    job_valid = 1'b1;
    job_data = '0;
    job_data[63:0] = 64'h0000_0000_0000_0006;
    job_data[69:64] = 6'd4;
    job_data[101:86] = 16'h5a5a;
    do @(posedge clk); while (!job_ready);
    #0.1 job_valid = 1'b0;

    repeat (40) begin
      @(posedge clk);
      #0.1 result_ready = ~result_ready;
    end
    result_ready = 1'b1;
  end

  // resets, asserted and released with both clocks running
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0.1 ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_checking = 1'b1;
    repeat (7) @(posedge clk);
    #0.2 rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    repeat (CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XCHECK checked %0d clk cycles and %0d ring_clk cycles, %0d results, %0d ring flits out", clk_checks, ring_checks, results, responses);
    if (errors == 0 && clk_checks >= CLK_CYCLES && ring_checks >= 300) begin
      $display("XCHECK RESULT PASS");
    end else begin
      $display("XCHECK RESULT FAIL %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
