// Workload power probe

`define PROBE_DUT bench.dut

module corvo_power_probe;

  timeunit 1ns;
  timeprecision 1ps;

  corvo_bfw_tb bench ();

  `include "power_groups.svh"

  localparam int PHASES = 6;
  localparam int RESET = 0;
  localparam int ACCUMULATION = 1;
  localparam int EIGEN_FRONT = 2;
  localparam int EIGEN = 3;
  localparam int WEIGHTS = 4;
  localparam int BETWEEN = 5;

  string phase_name [PHASES] = '{"reset", "accumulation", "eigen_front", "eigen", "weights", "between"};

  // Phase of the core in this cycle
  // The order decides overlaps. The next slot's sounding can arrive during the eigen passes, which then
  // count apart, and weights of a slot can still leave while the next one is accumulated.
  function automatic int core_phase();
    logic front_busy;
    front_busy = !`PROBE_DUT.between_slots || !`PROBE_DUT.front_idle;
    if (`PROBE_DUT.reset)
      return RESET;
    if (!`PROBE_DUT.u_array.eigen_idle)
      return front_busy ? EIGEN_FRONT : EIGEN;
    if (front_busy || !`PROBE_DUT.array_idle)
      return ACCUMULATION;
    if (`PROBE_DUT.eigen_busy)
      return WEIGHTS;
    return BETWEEN;
  endfunction

  // Counts by phase
  longint edges [PHASES];
  longint group_changes [GROUPS][PHASES];
  longint leaf_idle [LEAVES][PHASES];
  longint top_idle [TOPS][PHASES];
  longint sram_access [SRAMS][PHASES];
  longint sounding_beats [PHASES];
  longint weight_beats [PHASES];
  longint samples = 0;
  int last_phase = RESET;
  logic [SRAMS-1:0] last_enabled;
  logic [GROUPS-1:0] changed;
  logic [SRAMS-1:0] enabled;
  logic [LEAVES-1:0] leaf_changed;
  logic [TOPS-1:0] top_changed;

  initial begin
    for (int phase = 0; phase < PHASES; phase++) begin
      edges[phase] = 0;
      sounding_beats[phase] = 0;
      weight_beats[phase] = 0;
      for (int group = 0; group < GROUPS; group++)
        group_changes[group][phase] = 0;
      for (int leaf = 0; leaf < LEAVES; leaf++)
        leaf_idle[leaf][phase] = 0;
      for (int top = 0; top < TOPS; top++)
        top_idle[top][phase] = 0;
      for (int sram = 0; sram < SRAMS; sram++)
        sram_access[sram][phase] = 0;
    end
  end

  // Sample every group before the edge
  always @(posedge bench.clk) begin
    int phase;
    sample_groups(changed);
    sample_srams(enabled);
    phase = core_phase();
    if (`PROBE_DUT.sounding_tvalid && `PROBE_DUT.sounding_tready)
      sounding_beats[phase]++;
    if (`PROBE_DUT.weight_tvalid && `PROBE_DUT.weight_tready)
      weight_beats[phase]++;

    // Count the edge that ended the previous sample
    // An edge counts in the phase of the cycle that it ends, because that cycle decides what it loads.
    if (samples > 0) begin
      edges[last_phase]++;
      leaf_changed = '0;
      top_changed = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (changed[group]) begin
          group_changes[group][last_phase]++;
          if (!group_free[group]) begin
            leaf_changed[group_leaf[group]] = 1'b1;
            top_changed[leaf_top[group_leaf[group]]] = 1'b1;
          end
        end
      end
      for (int leaf = 0; leaf < LEAVES; leaf++)
        if (!leaf_changed[leaf])
          leaf_idle[leaf][last_phase]++;
      for (int top = 0; top < TOPS; top++)
        if (!top_changed[top])
          top_idle[top][last_phase]++;
      for (int sram = 0; sram < SRAMS; sram++)
        if (last_enabled[sram])
          sram_access[sram][last_phase]++;
    end

    // Report phase changes as they happen
    if (phase != last_phase || samples == 0)
      $display("probe: cycle %0d: %s", bench.cycle, phase_name[phase]);
    last_phase = phase;
    last_enabled = enabled;
    samples++;
  end

  // Print the tables
  final begin
    longint total;
    string line;
    total = 0;
    for (int phase = 0; phase < PHASES; phase++)
      total += edges[phase];
    $display("probe: %0d clock edges counted", total);

    line = $sformatf("PHASE %-13s", "");
    for (int phase = 0; phase < PHASES; phase++)
      line = {line, $sformatf(" %12s", phase_name[phase])};
    $display("%s", line);
    line = $sformatf("PHASE %-13s", "edges");
    for (int phase = 0; phase < PHASES; phase++)
      line = {line, $sformatf(" %12d", edges[phase])};
    $display("%s", line);
    line = $sformatf("PHASE %-13s", "sounding");
    for (int phase = 0; phase < PHASES; phase++)
      line = {line, $sformatf(" %12d", sounding_beats[phase])};
    $display("%s", line);
    line = $sformatf("PHASE %-13s", "weights");
    for (int phase = 0; phase < PHASES; phase++)
      line = {line, $sformatf(" %12d", weight_beats[phase])};
    $display("%s", line);

    line = $sformatf("GROUP %-72s %5s %6s", "name", "bits", "enable");
    for (int phase = 0; phase < PHASES; phase++)
      line = {line, $sformatf(" %12s", phase_name[phase])};
    $display("%s %8s", line, "share");
    for (int group = 0; group < GROUPS; group++) begin
      longint changes;
      changes = 0;
      line = $sformatf("GROUP %-72s %5d %6s", group_name[group], group_bits[group], group_enable[group]);
      for (int phase = 0; phase < PHASES; phase++) begin
        changes += group_changes[group][phase];
        line = {line, $sformatf(" %12d", group_changes[group][phase])};
      end
      $display("%s %7.2f%%", line, 100.0 * real'(changes) / real'(total));
    end

    line = $sformatf("IDLE %-32s", "unit");
    for (int phase = 0; phase < PHASES; phase++)
      line = {line, $sformatf(" %12s", phase_name[phase])};
    $display("%s", line);
    for (int top = 0; top < TOPS; top++) begin
      line = $sformatf("IDLE %-32s", top_name[top]);
      for (int phase = 0; phase < PHASES; phase++)
        line = {line, $sformatf(" %12d", top_idle[top][phase])};
      $display("%s", line);
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        if (leaf_top[leaf] == top && leaf_name[leaf] != top_name[top]) begin
          line = $sformatf("IDLE %-32s", leaf_name[leaf]);
          for (int phase = 0; phase < PHASES; phase++)
            line = {line, $sformatf(" %12d", leaf_idle[leaf][phase])};
          $display("%s", line);
        end
      end
    end

    line = $sformatf("SRAM %-48s", "name");
    for (int phase = 0; phase < PHASES; phase++)
      line = {line, $sformatf(" %12s", phase_name[phase])};
    $display("%s", line);
    for (int sram = 0; sram < SRAMS; sram++) begin
      line = $sformatf("SRAM %-48s", sram_name[sram]);
      for (int phase = 0; phase < PHASES; phase++)
        line = {line, $sformatf(" %12d", sram_access[sram][phase])};
      $display("%s", line);
    end
  end

endmodule
