// Scan shift testbench

`timescale 1ns/1ps

module ajuga_scan_tb;

  localparam int Chains = 32;
  localparam int Fill = 8;
  localparam real HalfPeriod = 20.0;

  logic clk = 1'b0;
  logic port_clk = 1'b0;
  logic rst_n = 1'b1;
  logic port_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  logic        ant0_valid = 1'b0;
  logic        ant1_valid = 1'b0;
  logic [31:0] ant0_data = '0;
  logic [31:0] ant1_data = '0;
  logic        dump_tready = 1'b0;
  logic        dump_tvalid;
  logic        dump_tlast;
  logic [63:0] dump_tdata;
  logic        port_req = 1'b0;
  logic        port_write = 1'b0;
  logic [15:0] port_addr = '0;
  logic [31:0] port_wdata = '0;
  logic        port_ack;
  logic [31:0] port_rdata;

  ajuga_trk dut (.*);

  int length [Chains];
  bit pattern [Chains][];
  int mismatches [Chains];
  int marker_cycle [Chains];

  initial begin
    int longest;
    int zeros;
    int bits;
    int cycles;
    int seed;
    int failed;

    // Read the chain lengths of the report
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Build each chain's pattern: zeros, a marker, then random bits
    zeros = longest + Fill;
    bits = 2 * (longest + Fill) + 1;
    cycles = bits + longest;
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = (cycle == zeros) || (cycle > zeros && cycle < bits && $urandom_range(1));
      mismatches[chain] = 0;
      marker_cycle[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d, shifting %0d cycles (seed %0d)", Chains, longest, cycles, seed);

    // Shift, comparing each scan_out with its input delayed by the chain's length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) scan_in[chain] = pattern[chain][cycle];
      #(HalfPeriod);
      clk = 1'b1;
      port_clk = 1'b1;
      #(HalfPeriod / 2);
      for (int chain = 0; chain < Chains; chain++) begin
        int source;
        source = cycle - length[chain] + 1;
        if (cycle >= zeros && marker_cycle[chain] < 0 && scan_out[chain] === 1'b1) marker_cycle[chain] = cycle;
        if (source >= 0 && scan_out[chain] !== pattern[chain][source]) begin
          if (mismatches[chain] < 3)
            $display("scan: chain %0d cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], pattern[chain][source]);
          mismatches[chain]++;
        end
      end
      #(HalfPeriod / 2);
      clk = 1'b0;
      port_clk = 1'b0;
      if ((cycle + 1) % 250 == 0) $display("scan: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int measured;
      measured = (marker_cycle[chain] < 0) ? -1 : marker_cycle[chain] - zeros + 1;
      if (mismatches[chain] != 0 || measured != length[chain]) failed++;
      $display("scan: chain %2d length %4d, marker after %4d, %0d mismatches: %s", chain, length[chain], measured,
               mismatches[chain], (mismatches[chain] == 0 && measured == length[chain]) ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, Chains);
      $fatal(1, "scan chains failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
