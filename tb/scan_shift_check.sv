// Scan shift of every chain, against the length and inversion in its table
module scan_shift_check #(
  parameter int CHAINS = 6
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length[CHAINS];
  bit inverted[CHAINS];
  bit stream[CHAINS][$];
  int first_known[CHAINS];
  int checked[CHAINS];
  int wrong[CHAINS];

  // Chain table: one line a chain, "chain length inverted"
  task automatic read_table(output int longest);
    string path;
    string line;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;

    longest = 0;
    foreach (length[chain_index])
      length[chain_index] = -1;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no chain table (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot read %s", path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inverted) != 3)
        continue;
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "scan shift: %s names chain %0d of %0d", path, chain, CHAINS);
      if (length[chain] >= 0)
        $fatal(1, "scan shift: %s names chain %0d twice", path, chain);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
    foreach (length[chain_index])
      if (length[chain_index] < 1)
        $fatal(1, "scan shift: %s has no length for chain %0d", path, chain_index);
  endtask

  // An alternating pattern can't tell a skipped flop from an inversion,
  // so each chain gets its own pseudo-random stream
  task automatic make_streams(input int total);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0100_0193 * (chain + 1));
      stream[chain].delete();
      for (int shift = 0; shift < total; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain].push_back(state[0]);
      end
    end
  endtask

  initial begin
    int longest;
    int extra;
    int total;
    int failed;
    logic out;
    logic expected;
    logic short_chain;

    extra = 100;
    failed = 0;
    void'($value$plusargs("extra=%d", extra));
    read_table(longest);
    total = longest + extra;
    make_streams(total);
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // Shift: scan_in changes at the falling edge, scan_out is read just before
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];
    for (int shift = 1; shift <= total; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(out))
          first_known[chain] = shift;
        if (shift >= length[chain]) begin
          expected = stream[chain][shift - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (out !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("scan shift: chain %0d after %0d shifts gives %b, expected %b", chain, shift, out, expected);
          end
        end
        if (shift < total)
          scan_in[chain] = stream[chain][shift];
      end
    end

    // A chain from X that shows a known bit early is shorter than its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      short_chain = first_known[chain] >= 0 && first_known[chain] < length[chain];
      $display("scan shift: chain %2d length %4d inverted %0d, known after %4d shifts, %0d bits checked, %0d wrong",
               chain, length[chain], inverted[chain], first_known[chain], checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || short_chain || checked[chain] < extra)
        failed++;
    end
    if (failed > 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: all %0d chains passed, %0d shifts", CHAINS, total);
    $finish;
  end

endmodule
