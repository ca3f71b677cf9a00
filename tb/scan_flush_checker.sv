// ---------------------------------------------------------------------------
// scan_flush_checker.sv : flush patterns through scan chains
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_checker #(
  parameter int CHAINS        = 4,
  parameter int SETTLE_CYCLES = 8,
  parameter int LENGTH_LIMIT  = 4096,
  parameter int MARGIN        = 64,
  parameter int REPORTS       = 4
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Chain lengths counted in the netlist
  // ---------------------------------------------------------------------------
  int expected_length [CHAINS];
  bit inverted        [CHAINS];
  int netlist_flops   = -1;
  int phase_cycles;
  int stream_cycles;

  task automatic read_lengths();
    int longest;
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
      inverted[chain]        = 1'b0;
      if ($value$plusargs($sformatf("scan_chain_length_%0d=%%d", chain), value)) begin
        expected_length[chain] = value;
      end
      if ($value$plusargs($sformatf("scan_chain_inverted_%0d=%%d", chain), value)) begin
        inverted[chain] = value[0];
      end
      if (expected_length[chain] < 0) begin
        longest = LENGTH_LIMIT;
      end else if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    void'($value$plusargs("scan_flops=%d", netlist_flops));
    phase_cycles  = longest + MARGIN;
    stream_cycles = 5 * phase_cycles;
  endtask

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------
  // Five phases of equal length, each longer than the longest chain: zeros,
  // ones (the rising edge gives each chain's length), a 0011 pattern shifted
  // by the chain index, a pseudo-random sequence of each chain's own and
  // zeros to bring the last of it out.
  logic [CHAINS-1:0] sent [];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  task automatic build_stream();
    logic [31:0] state [CHAINS];

    sent = new[stream_cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int cycle = 0; cycle < stream_cycles; cycle++) begin
      int phase;
      int offset;

      phase  = cycle / phase_cycles;
      offset = cycle % phase_cycles;
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (phase)
          0:       sent[cycle][chain] = 1'b0;
          1:       sent[cycle][chain] = 1'b1;
          2:       sent[cycle][chain] = ((offset + chain) >> 1) & 1;
          3: begin
            sent[cycle][chain] = state[chain][0];
            state[chain]       = lfsr_next(state[chain]);
          end
          default: sent[cycle][chain] = 1'b0;
        endcase
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift and check
  // ---------------------------------------------------------------------------
  // Each sample is taken at the falling edge, after the rising edge has
  // settled, and the next scan input is driven in the same step. A bit
  // driven in cycle c leaves a chain of L flops in cycle c + L.
  int measured_length [CHAINS];
  int last_unknown    [CHAINS];
  int errors          [CHAINS];
  int failures        = 0;

  function automatic void report(int chain, string message);
    if (errors[chain] < REPORTS) begin
      $display("FAIL chain %0d: %s", chain, message);
    end
    errors[chain]++;
  endfunction

  initial begin
    int chained_flops;

    scan_in = '0;
    read_lengths();
    build_stream();
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
      last_unknown[chain]    = -1;
      errors[chain]          = 0;
    end
    $display("SCAN %0d chains, %0d cycles a phase, %0d cycles in all", CHAINS, phase_cycles, stream_cycles);

    // Settle the reset paths
    wait (start === 1'b1);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Stream
    for (int cycle = 0; cycle < stream_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        int   length;

        observed = scan_out[chain] ^ inverted[chain];
        length   = expected_length[chain];

        if ($isunknown(observed)) begin
          last_unknown[chain] = cycle;
        end

        if (cycle >= phase_cycles && cycle < 2 * phase_cycles && measured_length[chain] < 0 && observed === 1'b1) begin
          measured_length[chain] = cycle - phase_cycles;
        end

        if (length >= 0 && cycle >= length) begin
          if ($isunknown(observed)) begin
            report(chain, $sformatf("bit %0d of the stream is %b at scan_out in cycle %0d", cycle - length, scan_out[chain], cycle));
          end else if (observed !== sent[cycle - length][chain]) begin
            report(chain, $sformatf("bit %0d of the stream is %b at scan_out in cycle %0d, sent %b", cycle - length, observed, cycle, sent[cycle - length][chain]));
          end
        end else if (length < 0 && cycle >= phase_cycles && $isunknown(observed)) begin
          report(chain, $sformatf("scan_out is %b in cycle %0d", scan_out[chain], cycle));
        end
      end
      scan_in <= sent[cycle];
    end

    // Lengths
    chained_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_chain_%0d_length %0d", chain, measured_length[chain]);
      $display("SCAN chain %0d: last unknown at scan_out in cycle %0d", chain, last_unknown[chain]);
      if (measured_length[chain] < 0) begin
        $display("FAIL chain %0d: no rising edge at scan_out within %0d cycles", chain, phase_cycles);
        errors[chain]++;
      end else if (measured_length[chain] != expected_length[chain]) begin
        $display("FAIL chain %0d: length %0d by simulation, %0d in the netlist", chain, measured_length[chain], expected_length[chain]);
        errors[chain]++;
      end
      chained_flops += (measured_length[chain] > 0) ? measured_length[chain] : 0;
      failures      += errors[chain];
      if (errors[chain] > REPORTS) begin
        $display("FAIL chain %0d: %0d errors in all", chain, errors[chain]);
      end
    end
    $display("FIGURE scan_flops_chained %0d", chained_flops);
    if (chained_flops != netlist_flops) begin
      $display("FAIL chains hold %0d of the netlist's %0d scan flops", chained_flops, netlist_flops);
      failures++;
    end

    if (failures == 0) begin
      $display("PASS scan flush of %0d chains", CHAINS);
    end else begin
      $error("FAIL scan flush of %0d chains, %0d errors", CHAINS, failures);
    end
    $finish;
  end

endmodule
