// Scan shift checker
module scan_shift_checker #(
  parameter int CHAINS = 3,
  parameter int MAX_CYCLES = 16384
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [31:0] chain_table [0:CHAINS-1];
  logic        history [0:CHAINS-1][0:MAX_CYCLES-1];
  logic [31:0] pattern_state [0:CHAINS-1];
  int          length [0:CHAINS-1];
  logic        parity [0:CHAINS-1];
  int          compared [0:CHAINS-1];
  int          mismatches [0:CHAINS-1];
  int          unknowns [0:CHAINS-1];
  int          longest;
  int          cycles;
  int          failures;
  string       table_file;

  // Step a chain's xorshift pattern and drive its next bit
  task automatic drive_bit(input int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      pattern_state[c] ^= pattern_state[c] << 13;
      pattern_state[c] ^= pattern_state[c] >> 17;
      pattern_state[c] ^= pattern_state[c] << 5;
      history[c][cycle] = pattern_state[c][0];
      scan_in[c] = pattern_state[c][0];
    end
  endtask

  // Compare every filled chain after shift edge number cycle
  task automatic compare_outputs(input int cycle);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (cycle - length[c] + 1 >= 0) begin
        expected = history[c][cycle - length[c] + 1] ^ parity[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
            unknowns[c]++;
          end
          if (mismatches[c] <= 4) begin
            $display("scan-shift: chain %0d mismatch at shift cycle %0d, scan_out %b, expected %b",
                     c, cycle, scan_out[c], expected);
          end
        end
      end
    end
  endtask

  initial begin
    scan_in = '0;

    // Read the traced chain lengths and parities
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan-shift: FAIL, no +chains=FILE given");
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_table[c] = 'x;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[c]) || chain_table[c][31:1] == 0) begin
        $fatal(1, "scan-shift: FAIL, chain %0d has no length in %s", c, table_file);
      end
      length[c] = chain_table[c][31:1];
      parity[c] = chain_table[c][0];
      compared[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
      pattern_state[c] = 32'h2545F491 + 32'h9E3779B9 * (c + 1);
      if (length[c] > longest) begin
        longest = length[c];
      end
      $display("scan-shift: chain %0d expects %0d flops, %0s", c, length[c], parity[c] ? "inverted" : "not inverted");
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan-shift: FAIL, %0d shift cycles exceed MAX_CYCLES %0d", cycles, MAX_CYCLES);
    end
    $display("scan-shift: shifting %0d cycles through %0d chains", cycles, CHAINS);
    $fflush();

    // Let the clock gates settle in shift mode
    repeat (4) @(negedge clk);

    // Shift and compare
    drive_bit(0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare_outputs(cycle);
      if (cycle + 1 < cycles) begin
        drive_bit(cycle + 1);
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan-shift: %0d of %0d cycles shifted", cycle + 1, cycles);
        $fflush();
      end
    end

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan-shift: chain %0d  length %0d  compared %0d  mismatches %0d  unknown %0d",
               c, length[c], compared[c], mismatches[c], unknowns[c]);
      if (mismatches[c] != 0 || compared[c] <= longest) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan-shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan-shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
