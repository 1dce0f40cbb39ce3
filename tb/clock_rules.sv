// Root clock gate rules of the specification, on the gates' enables and the engine's ports
`timescale 1ns/1ps

package root_gates;
  localparam int COUNT = 13 + attitude_pkg::LANES;
  logic enable[COUNT];
  int probes[COUNT];
endpackage

// Every instance of the gate cell gets a probe, but only the root gates report. They are
// told apart by the instance name, which synthesis and layout keep, so the same probe
// works on the RTL and on a flat netlist.
module root_gate_probe (input logic enable);
  int index = -1;

  initial begin
    string path;
    string key;
    path = $sformatf("%m");
    key = "u_clock_control.g_gate[";
    for (int i = 0; i + key.len() <= path.len() && index < 0; i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        index = 0;
        for (int j = i + key.len(); j < path.len() && path[j] != "]"; j++)
          index = 10 * index + (path[j] - "0");
      end
    end
    if (index >= root_gates::COUNT)
      index = -1;
    if (index >= 0) begin
      root_gates::probes[index]++;
      root_gates::enable[index] = enable;
    end
  end

  always @(enable)
    if (index >= 0)
      root_gates::enable[index] = enable;
endmodule

// The rules follow what the ports show: resets, register accesses, CONTROL and MBIST_CONTROL
// writes, strobes, and the words and beats taken on the output links
module clock_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        host_rst_n,
  input logic        epoch_strobe,
  input logic        nco_valid,
  input logic        nco_ready,
  input logic [71:0] nco_data,
  input logic        state_valid,
  input logic        state_ready,
  input logic        reg_req,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack
);

  import attitude_pkg::LANES;

  localparam int GATE_DISCRIMINATOR = 4;
  localparam int GATE_PREDICTOR = 5;
  localparam int GATE_LANE0 = 6;
  localparam int GATE_VECTOR = 6 + LANES;
  localparam int GATE_NCO = 7 + LANES;
  localparam int GATE_STATE = 8 + LANES;
  localparam int GATE_MBIST = 9 + LANES;
  localparam int GATE_INPUT = 10 + LANES;
  localparam int GATE_MAP = 11 + LANES;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_MBIST_CONTROL = 12'h180;
  localparam longint MBIST_CYCLES = 11279;

  // Margins in clk cycles: the core's reset synchronizer; the register port's synchronizers
  // and a core access; the sequencer's requests after the last word of a work
  localparam int RESET_SLACK = 4;
  localparam int ACCESS_SLACK = 20;
  localparam int WORK_SLACK = 8;
  localparam longint MBIST_GATE_CYCLES = MBIST_CYCLES + 2;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic string gate_name(input int gate);
    if (gate < GATE_DISCRIMINATOR) return $sformatf("accumulator %0d", gate);
    if (gate == GATE_DISCRIMINATOR) return "discriminator";
    if (gate == GATE_PREDICTOR) return "predictor";
    if (gate < GATE_VECTOR) return $sformatf("lane %0d", gate - GATE_LANE0);
    if (gate == GATE_VECTOR) return "vector registers";
    if (gate == GATE_NCO) return "NCO stage";
    if (gate == GATE_STATE) return "state output";
    if (gate == GATE_MBIST) return "MBIST";
    if (gate == GATE_INPUT) return "dump input";
    if (gate == GATE_MAP) return "register map";
    return "residual buffers";
  endfunction

  // A broken rule ends the run, because the bench's own verdict does not see this module
  function automatic void broken(input string message);
    $display("BENCH FAIL at %0.1f ns: clock rule: %s", $realtime, message);
    $fatal(1, "clock rule: %s", message);
  endfunction

  longint reset_cycle = 0;
  longint access_cycle = -1000;
  longint mbist_start_cycle = -100000;
  longint mbist_open_cycle = -1;
  longint work_end_cycle = -1000;
  bit tracking = 1'b0;
  bit work_running = 1'b0;
  int beats = 0;
  bit probes_checked = 1'b0;
  bit map_reported = 1'b0;
  bit mbist_reported = 1'b0;
  bit [root_gates::COUNT-1:0] reported = '0;

  always @(negedge clk) begin
    bit [root_gates::COUNT-1:0] open;
    bit out_of_reset;
    bit access_quiet;
    bit mbist_quiet;
    bit work_quiet;

    if (!probes_checked) begin
      probes_checked = 1'b1;
      for (int gate = 0; gate < root_gates::COUNT; gate++)
        assert (root_gates::probes[gate] == 1)
          else broken($sformatf("%0d probes on the %s gate, expected 1", root_gates::probes[gate], gate_name(gate)));
    end

    for (int gate = 0; gate < root_gates::COUNT; gate++)
      open[gate] = root_gates::enable[gate] !== 1'b0;

    // What the ports show
    if (!rst_n) begin
      reset_cycle = cycle;
      tracking = 1'b0;
      work_running = 1'b0;
      beats = 0;
    end
    if (reg_req === 1'b1 || reg_ack === 1'b1 || !host_rst_n)
      access_cycle = cycle;
    if (rst_n && reg_req === 1'b1 && reg_write === 1'b1 && reg_addr[11:2] == ADDR_CONTROL[11:2])
      tracking = reg_wdata[0];
    if (rst_n && reg_req === 1'b1 && reg_write === 1'b1 && reg_addr[11:2] == ADDR_MBIST_CONTROL[11:2] && reg_wdata[0])
      mbist_start_cycle = cycle;
    if (rst_n && epoch_strobe && tracking)
      work_running = 1'b1;
    if (rst_n && state_valid === 1'b1 && state_ready) begin
      beats = (beats + 1) % 8;
      work_end_cycle = cycle;
    end
    if (rst_n && nco_valid === 1'b1 && nco_ready) begin
      work_end_cycle = cycle;
      if (nco_data[71])
        work_running = 1'b0;
    end

    out_of_reset = cycle - reset_cycle > RESET_SLACK;
    access_quiet = cycle - access_cycle > ACCESS_SLACK;
    mbist_quiet = cycle - mbist_start_cycle > MBIST_GATE_CYCLES + ACCESS_SLACK;
    work_quiet = !work_running && beats == 0 && cycle - work_end_cycle > WORK_SLACK;

    if (!out_of_reset) begin
      mbist_open_cycle = -1;
    end else begin
      // The register map's gate opens only for an access
      assert (!open[GATE_MAP] || !access_quiet || map_reported)
        else begin
          broken("register map gate open with no register access");
          map_reported = 1'b1;
        end

      // MBIST's gate opens only for a run that a start began, and shuts at its end
      if (open[GATE_MBIST] && mbist_open_cycle < 0) begin
        mbist_open_cycle = cycle;
        assert (cycle - mbist_start_cycle <= ACCESS_SLACK)
          else broken("MBIST gate opened with no start");
      end
      if (!open[GATE_MBIST]) begin
        mbist_open_cycle = -1;
        mbist_reported = 1'b0;
      end
      assert (mbist_open_cycle < 0 || cycle - mbist_open_cycle < MBIST_GATE_CYCLES || mbist_reported)
        else begin
          broken($sformatf("MBIST gate open for more than %0d cycles", MBIST_GATE_CYCLES));
          mbist_reported = 1'b1;
        end

      // Between works the predictor, lanes, vector registers, NCO stage and state output rest,
      // and once tracking is stopped as well, every gate but the register map's is shut
      if (access_quiet && mbist_quiet && work_quiet)
        for (int gate = 0; gate < root_gates::COUNT; gate++) begin
          if (gate == GATE_MAP || (tracking && (gate < GATE_PREDICTOR || gate > GATE_STATE)))
            continue;
          assert (!open[gate] || reported[gate])
            else begin
              broken({gate_name(gate), tracking ? " gate open between works" : " gate open while idle"});
              reported[gate] = 1'b1;
            end
        end
    end
  end

endmodule

bind sg13g2_slgcp_1 root_gate_probe u_root_gate_probe (.enable(GATE));
bind attitude_engine clock_rules u_clock_rules (.*);
