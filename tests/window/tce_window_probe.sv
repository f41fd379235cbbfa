package tce_window_probe_pkg;

  int peak_entries = 0;

endpackage

module tce_window_probe #(
  parameter int DEPTH = 20
) (
  input logic             clk,
  input logic             rst,
  input logic [DEPTH-1:0] entry_valid
);

  always @(posedge clk) begin
    if (!rst && $countones(entry_valid) > tce_window_probe_pkg::peak_entries) begin
      tce_window_probe_pkg::peak_entries = $countones(entry_valid);
    end
  end

endmodule

module tce_window_report;

  final begin
    $display("FIGURE window_peak_entries %0d", tce_window_probe_pkg::peak_entries);
  end

endmodule

// one probe in every partition's intake, read-only
bind tce_bank_intake tce_window_probe #(.DEPTH(HAZARD_DEPTH)) window_probe (
  .clk         (clk),
  .rst         (rst),
  .entry_valid (entry_valid)
);

bind tce_tb tce_window_report window_report ();
