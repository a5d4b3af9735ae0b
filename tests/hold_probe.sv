// ============================================================================
// hold_probe.sv : hold buffer peak of each egress merge
// ============================================================================

module hold_probe (
  input logic       clk,
  input logic [8:0] stored_words
);

  int    peak = 0;
  string path;

  always @(posedge clk) begin
    if (int'(stored_words) > peak) peak = int'(stored_words);
  end

  // The instance path ends in u_egress_merge_e or u_egress_merge_w and then
  // this probe's own name, which gives the egress.
  final begin
    path = $sformatf("%m");
    $display("FIGURE hold_peak_words_%s %0d", path.substr(path.len() - 14, path.len() - 14), peak);
  end

endmodule

bind egress_merge hold_probe u_hold_probe (
  .clk          (clk),
  .stored_words (stored_words)
);
