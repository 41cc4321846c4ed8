// Sounding input pacing probe

module corvo_pacing_probe;

  timeunit 1ns;
  timeprecision 1ps;

  corvo_bfw_tb bench ();

  longint offered = 0;
  longint refused = 0;
  longint taken = 0;
  longint refused_run = 0;
  longint longest_run = 0;

  // Count offered beats and the cycles that the core holds them off
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b1 && bench.sounding_tvalid === 1'b1) begin
      offered++;
      if (bench.sounding_tready === 1'b1) begin
        taken++;
        refused_run = 0;
      end else begin
        refused++;
        refused_run++;
        if (refused_run > longest_run)
          longest_run = refused_run;
      end
    end
  end

  final begin
    if (offered == 0)
      $display("PACING FAIL: no sounding beat was offered");
    else
      $display("PACING offered %0d cycles, taken %0d beats, tready low %0d cycles (%.2f%%), longest hold %0d cycles",
               offered, taken, refused, 100.0 * refused / offered, longest_run);
  end

endmodule
