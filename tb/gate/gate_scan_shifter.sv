module gate_scan_shifter #(
  parameter int CHAINS = 4,
  parameter int PATTERN = 64,
  // chains from this one on may be no longer than the longest before it, so that those set the shift count
  parameter int BOUNDED_FROM = CHAINS
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam int MAX_LENGTH = 8192;

  logic [31:0]       chain_word [CHAINS];
  int                length [CHAINS];
  logic              inverting [CHAINS];
  logic [CHAINS-1:0] shifted [$];
  int                longest;
  int                errors;
  int                checked [CHAINS];
  int                first_known [CHAINS];
  string             chain_file;
  int unsigned       seed;

  initial begin
    done = 0;
    errors = 0;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("scan: no +chains=FILE with the chain lengths");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_word[k] = 'x;
    end
    $readmemh(chain_file, chain_word);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_word[k]) || chain_word[k][31:1] == 0 || chain_word[k][31:1] > MAX_LENGTH) begin
        $error("scan: chain %0d has no length in %s", k, chain_file);
        $finish;
      end
      length[k] = int'(chain_word[k][31:1]);
      inverting[k] = chain_word[k][0];
      checked[k] = 0;
      first_known[k] = -1;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (BOUNDED_FROM > 0 && BOUNDED_FROM < CHAINS) begin
      int bound;
      bound = 0;
      for (int k = 0; k < BOUNDED_FROM; k++) begin
        if (length[k] > bound) begin
          bound = length[k];
        end
      end
      for (int k = BOUNDED_FROM; k < CHAINS; k++) begin
        if (length[k] > bound) begin
          $error("scan: chain %0d has %0d flops, more than the %0d of the longest of chains 0 to %0d, and sets the shift count",
                 k, length[k], bound, BOUNDED_FROM - 1);
          $display("BENCH FAIL");
          $finish;
        end
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // sample before each rising edge, then drive the next bits
  always @(negedge clk) begin
    if (!done && longest > 0) begin
      int cycle;
      logic [CHAINS-1:0] next;
      cycle = shifted.size();

      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = cycle;
        end
        if (cycle >= length[k] && cycle < length[k] + PATTERN) begin
          logic expected;
          expected = shifted[cycle - length[k]][k] ^ inverting[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR scan chain %0d: after %0d shifts scan_out is %b, expected %b (bit shifted in at %0d)",
                       k, cycle, scan_out[k], expected, cycle - length[k]);
            end
          end
        end
      end

      if (cycle >= longest + PATTERN) begin
        for (int k = 0; k < CHAINS; k++) begin
          $display("scan chain %0d: %0d flops, %s, %0d bits checked, first known output after %0d shifts",
                   k, length[k], inverting[k] ? "inverting" : "not inverting", checked[k], first_known[k]);
        end
        if (errors == 0) begin
          $display("FIGURE scan_shifts %0d", cycle);
          $display("BENCH PASS");
        end else begin
          $error("scan: %0d wrong bits at the chain outputs", errors);
          $display("BENCH FAIL");
        end
        done = 1;
      end else begin
        for (int k = 0; k < CHAINS; k++) begin
          next[k] = $urandom() & 1;
        end
        shifted.push_back(next);
        scan_in = next;
      end
    end
  end

endmodule
