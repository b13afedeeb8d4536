`timescale 1ns/1ps

// GATE REGISTRY
// Each clock gate cell of the design enrols here through its bound probe. The mutant runs
// simulate a flattened netlist in which the RTL hierarchy is gone and only the cells keep their
// instance names, so the gates are found by binding to the cell and reading %m.
package stall_gate_pkg;

  localparam int GATES_MAX = 1024;
  localparam int UNITS_MAX = 16;

  typedef enum int {SEQUENCER, COEFFICIENT, LANE} unit_kind_t;

  int         gates = 0;
  string      gate_path  [GATES_MAX];
  int         gate_unit  [GATES_MAX];     // index into the unit table, or -1
  longint     gate_edges [GATES_MAX];

  int         units = 0;
  string      unit_path  [UNITS_MAX];
  unit_kind_t unit_kind  [UNITS_MAX];

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  function automatic int unit_of(input string path);
    string      names [3] = '{"u_sequencer", "u_givens_coef", "u_lane"};
    unit_kind_t kinds [3] = '{SEQUENCER, COEFFICIENT, LANE};
    int         at;
    string      owner;
    for (int k = 0; k < 3; k++) begin
      at = find(path, {names[k], "."});
      if (at < 0) continue;
      owner = path.substr(0, at + names[k].len() - 1);
      for (int u = 0; u < units; u++) begin
        if (unit_path[u] == owner) return u;
      end
      if (units == UNITS_MAX) $fatal(1, "stall gate monitor: more than %0d engine units", UNITS_MAX);
      unit_path[units] = owner;
      unit_kind[units] = kinds[k];
      units++;
      return units - 1;
    end
    return -1;
  endfunction

  // path is the probe's own name, one level below its gate cell
  function automatic int enrol(input string path);
    int cut = path.len();
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") cut = i;
    end
    if (gates == GATES_MAX) $fatal(1, "stall gate monitor: more than %0d clock gates", GATES_MAX);
    gate_path[gates]  = path.substr(0, cut - 1);
    gate_unit[gates]  = unit_of(gate_path[gates]);
    gate_edges[gates] = 0;
    gates++;
    return gates - 1;
  endfunction

endpackage

module stall_gate_probe (
  input logic gated_clk
);

  int index;

  initial index = stall_gate_pkg::enrol($sformatf("%m"));

  always @(posedge gated_clk) stall_gate_pkg::gate_edges[index]++;

endmodule

module stall_gate_tb;

  import stall_gate_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready;
  logic [511:0] fft_in_data;
  logic         fft_in_valid;
  logic [511:0] fft_out_data;
  logic         fft_out_valid;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  qrd_bench u_bench (.*);

  dojran_qrd dut (.*);

  bind ICGx1_ASAP7_75t_L stall_gate_probe u_stall_gate_probe (.gated_clk(GCLK));

  // LIMITS
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_LANES  = 12'h00C;
  localparam int          SLOTS    = 64;
  localparam int          RESUME   = 200;   // cycles from m_axis_tready rising to every unit clocking
  localparam int          WINDOWS  = 3;     // output stalls of the bus test
  localparam int          RESETS   = 4;     // core resets of the bus test, power-on included

  // MONITOR STATE
  longint cycle = 0;
  bit     ready_in_read = 1'b1;           // m_axis_tready high since the last APB setup phase
  bit     idle_reported = 1'b0;
  bit     idle = 1'b0;
  longint idle_start = 0;
  bit     resuming = 1'b0;
  longint resume_start = 0;
  int     windows = 0;
  int     lanes_read = -1;
  bit     stopped = 1'b0;
  longint seen [GATES_MAX];
  bit     resumed [UNITS_MAX];
  bit     in_reset = 1'b0;
  int     resets = 0;
  longint reset_seen [GATES_MAX];
  logic   reset_sync1;                    // copy of the two-flop core reset synchronizer
  logic   reset_sync2;

  task automatic fail(input string reason);
    if (!stopped) begin
      stopped = 1'b1;
      $display("BENCH FAIL %s (stall gate monitor, cycle %0d)", reason, cycle);
      $finish;
    end
  endtask

  function automatic int engine_gates();
    int found = 0;
    for (int g = 0; g < gates; g++) begin
      if (gate_unit[g] >= 0) found++;
    end
    return found;
  endfunction

  function automatic int count_units(input unit_kind_t kind);
    int found = 0;
    for (int u = 0; u < units; u++) begin
      if (unit_kind[u] == kind) found++;
    end
    return found;
  endfunction

  // CORE RESET
  // The synchronized reset holds every engine gate open, so each one must clock between rst_n
  // falling and the synchronizer's release, however short the pulse.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_sync1 <= 1'b0;
      reset_sync2 <= 1'b0;
    end else begin
      reset_sync1 <= 1'b1;
      reset_sync2 <= reset_sync1;
    end
  end

  always @(negedge rst_n) begin
    if (!in_reset) begin
      in_reset = 1'b1;
      for (int g = 0; g < gates; g++) reset_seen[g] = gate_edges[g];
    end
  end

  // APB SNOOP
  // STATUS is sampled in the core domain during the access phase, so only a read with the output
  // held since its setup phase shows an engine that is still idle when the read completes.
  always @(negedge pclk) begin
    if (apb_psel && !apb_penable) ready_in_read = 1'b0;
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite && !apb_pslverr) begin
      if (apb_paddr == A_STATUS && !apb_prdata[0] && apb_prdata[22:16] == 7'(SLOTS) && !ready_in_read)
        idle_reported = 1'b1;
      if (apb_paddr == A_LANES) lanes_read = int'(apb_prdata[2:0]);
    end
  end

  // IDLE AND RESUME CHECKS
  // Judged between core edges, on the gated edges of the cycle before; m_axis_tready here is the
  // value that the next rising edge samples.
  always @(negedge clk) begin
    cycle++;
    if (m_axis_tready) ready_in_read = 1'b1;

    if (in_reset && reset_sync2) begin
      in_reset = 1'b0;
      resets++;
      for (int g = 0; g < gates; g++) begin
        if (gate_unit[g] >= 0 && gate_edges[g] == reset_seen[g])
          fail($sformatf("%s did not clock during core reset %0d", gate_path[g], resets));
      end
      if (!stopped)
        $display("stall gate: all %0d engine clock gates clocked during core reset %0d", engine_gates(), resets);
    end

    // a core reset ends any stall window
    if (!reset_sync2) begin
      idle          = 1'b0;
      resuming      = 1'b0;
      idle_reported = 1'b0;
    end

    if (idle) begin
      for (int g = 0; g < gates; g++) begin
        if (gate_unit[g] >= 0 && gate_edges[g] != seen[g])
          fail($sformatf("%s clocked while the engine was idle with no free output slot (idle since cycle %0d)",
                         gate_path[g], idle_start));
      end
    end

    if (resuming) begin
      bit waiting;
      for (int g = 0; g < gates; g++) begin
        if (gate_unit[g] >= 0 && gate_edges[g] != seen[g]) resumed[gate_unit[g]] = 1'b1;
      end
      waiting = 1'b0;
      for (int u = 0; u < units; u++) begin
        if (!resumed[u]) begin
          waiting = 1'b1;
          if (cycle - resume_start > RESUME)
            fail($sformatf("%s has no clock edge %0d cycles after the output stall ended", unit_path[u], RESUME));
        end
      end
      if (!waiting) begin
        resuming = 1'b0;
        $display("stall gate: engine clocks back %0d cycles after m_axis_tready rose", cycle - resume_start);
      end
    end

    if (idle && m_axis_tready) begin
      idle         = 1'b0;
      resuming     = 1'b1;
      resume_start = cycle;
      windows++;
      for (int u = 0; u < UNITS_MAX; u++) resumed[u] = 1'b0;
      $display("stall gate: %0d clock gates of %0d engine units quiet for %0d cycles of output stall",
               engine_gates(), units, cycle - idle_start);
    end else if (idle_reported && !idle && !resuming && !m_axis_tready) begin
      idle       = 1'b1;
      idle_start = cycle;
    end
    idle_reported = 1'b0;

    for (int g = 0; g < gates; g++) seen[g] = gate_edges[g];
  end

  // END OF RUN
  // A monitor that saw no stall, no reset or no gates has judged nothing.
  final begin
    if (!stopped) begin
      if (count_units(SEQUENCER) != 1 || count_units(COEFFICIENT) != 1 || count_units(LANE) != lanes_read)
        $display("BENCH FAIL stall gate monitor found %0d sequencer, %0d coefficient unit and %0d lane gate groups, LANES reads %0d",
                 count_units(SEQUENCER), count_units(COEFFICIENT), count_units(LANE), lanes_read);
      if (resets < RESETS)
        $display("BENCH FAIL stall gate monitor judged %0d core resets, %0d expected", resets, RESETS);
      if (windows < WINDOWS)
        $display("BENCH FAIL stall gate monitor judged %0d idle windows, %0d expected", windows, WINDOWS);
      if (idle || resuming)
        $display("BENCH FAIL stall gate monitor: run ended inside an output stall");
    end
  end

endmodule
