`timescale 1ns/1ps

module reset_monitor #(
  parameter int WIDTH = 1,
  parameter NAMES = "",
  parameter int EARLY = 16
) (
  input logic             clk,
  input logic             in_reset,
  input logic             checking,
  input logic [WIDTH-1:0] control
);

  string names [WIDTH];
  int reset_samples;
  int early_samples;
  int late_samples;
  int after_release;
  int reset_unknown [WIDTH];
  int early_unknown [WIDTH];
  int late_unknown [WIDTH];
  realtime first_unknown [WIDTH];

  // names are given last bit first, as in a concatenation
  string list;
  int index;
  int start;

  initial begin
    list = NAMES;
    index = WIDTH - 1;
    start = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == " ") begin
        if (position > start) begin
          if (index < 0) begin
            $display("RESET FAIL more names than outputs");
            $finish;
          end
          names[index] = list.substr(start, position - 1);
          index--;
        end
        start = position + 1;
      end
    end
    if (index != -1) begin
      $display("RESET FAIL %0d outputs have no name", index + 1);
      $finish;
    end
    for (int i = 0; i < WIDTH; i++) begin
      reset_unknown[i] = 0;
      early_unknown[i] = 0;
      late_unknown[i] = 0;
      first_unknown[i] = 0;
    end
    reset_samples = 0;
    early_samples = 0;
    late_samples = 0;
    after_release = 0;
  end

  // sampled mid-cycle, away from the edges
  always @(negedge clk) begin
    if (checking) begin
      if (in_reset) begin
        reset_samples++;
      end else if (after_release < EARLY) begin
        early_samples++;
      end else begin
        late_samples++;
      end
      for (int i = 0; i < WIDTH; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (reset_unknown[i] + early_unknown[i] + late_unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          if (in_reset) begin
            reset_unknown[i]++;
          end else if (after_release < EARLY) begin
            early_unknown[i]++;
          end else begin
            late_unknown[i]++;
          end
        end
      end
      if (!in_reset) begin
        after_release++;
      end
    end
  end

  function automatic int report(string level);
    int failed;
    failed = 0;
    $display("%-20s %-12s %-12s %-12s %s", "output", "in reset", "first cycles", "later", "verdict");
    for (int i = WIDTH - 1; i >= 0; i--) begin
      int unknown;
      string verdict;
      unknown = reset_unknown[i] + early_unknown[i] + late_unknown[i];
      verdict = "pass";
      if (unknown != 0) begin
        failed++;
        verdict = $sformatf("FAIL unknown from %0.3f ns", first_unknown[i]);
      end
      $display("%-20s %-12s %-12s %-12s %s", names[i],
               $sformatf("%0d/%0d", reset_unknown[i], reset_samples),
               $sformatf("%0d/%0d", early_unknown[i], early_samples),
               $sformatf("%0d/%0d", late_unknown[i], late_samples),
               verdict);
    end
    $display("reset sim %s: %0d control outputs, %0d unknown", level, WIDTH, failed);
    if (reset_samples == 0 || early_samples == 0 || late_samples == 0) begin
      $display("RESET FAIL a phase was not sampled");
      return 1;
    end
    if (failed != 0) begin
      $display("RESET FAIL");
      return 1;
    end
    $display("RESET PASS");
    return 0;
  endfunction

endmodule
