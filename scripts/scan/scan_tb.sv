`timescale 1ns/1ps

module scan_tb;
  logic scan_clock = 1'b0;

  `include "scan_dut.svh"

  logic [31:0] pattern [CHAINS];
  integer samples;
  string samples_file;
  string endpoints_file;

  logic [ENDPOINTS-1:0] shifted_si;
  logic [ENDPOINTS-1:0] shifted_d;
  int checked [ENDPOINTS];
  int wrong [ENDPOINTS];
  int differing [ENDPOINTS];
  int disabled [ENDPOINTS];

  initial begin
    if (!$value$plusargs("samples=%s", samples_file) || !$value$plusargs("endpoints=%s", endpoints_file)) begin
      $display("no +samples or +endpoints file");
      $finish;
    end
    samples = $fopen(samples_file, "w");
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
    end
    for (int e = 0; e < ENDPOINTS; e++) begin
      checked[e] = 0;
      wrong[e] = 0;
      differing[e] = 0;
      disabled[e] = 0;
    end
    scan_in_bits = '0;

    // Each cycle drives scan_in, samples scan_out before the rising edge and
    // checks the watched flops after it.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c] = pattern[c] ^ (pattern[c] << 13);
        pattern[c] = pattern[c] ^ (pattern[c] >> 17);
        pattern[c] = pattern[c] ^ (pattern[c] << 5);
        scan_in_bits[c] = pattern[c][0];
      end
      #3;
      $fdisplay(samples, "%b %b", scan_in_bits, scan_out_bits);
`ifdef SCAN_ENDPOINTS
      shifted_si = endpoint_si;
      shifted_d = endpoint_d;
      for (int e = 0; e < ENDPOINTS; e++) begin
        if (endpoint_se[e] !== 1'b1) begin
          disabled[e]++;
        end
      end
`endif
      #1 scan_clock = 1'b1;
      #4;
`ifdef SCAN_ENDPOINTS
      for (int e = 0; e < ENDPOINTS; e++) begin
        if (shifted_si[e] === 1'b0 || shifted_si[e] === 1'b1) begin
          checked[e]++;
          if (endpoint_qn[e] !== !shifted_si[e]) begin
            wrong[e]++;
          end
          if ((shifted_d[e] === 1'b0 || shifted_d[e] === 1'b1) && shifted_d[e] !== shifted_si[e]) begin
            differing[e]++;
          end
        end
      end
`endif
      #1 scan_clock = 1'b0;
    end

    $fclose(samples);
    samples = $fopen(endpoints_file, "w");
    for (int e = 0; e < ENDPOINTS; e++) begin
      $fdisplay(samples, "%0d %0d %0d %0d %0d", e, checked[e], wrong[e], differing[e], disabled[e]);
    end
    $fclose(samples);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
