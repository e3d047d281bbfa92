// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 32,
  parameter int CHECKED = 100
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];

  initial begin
    scan_in = 'x;
  end

  // read the chain table traced from the netlist
  task automatic load(string path);
    int file;
    int index;
    int flops;
    int inverting;
    int count;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read chain table %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", index, flops, inverting) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1) begin
        $fatal(1, "scan_shift: bad line in %s: %0d %0d %0d", path, index, flops, inverting);
      end
      length[index] = flops;
      inverted[index] = inverting[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan_shift: %s lists %0d chains, the netlist has %0d", path, count, CHAINS);
    end
  endtask

  // pattern bit of a chain in a shift cycle
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] x;
    x = 32'(chain + 1) * 32'h9e37_79b9 ^ 32'(cycle) * 32'h85eb_ca6b;
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x[0];
  endfunction

  // shift the pattern in and compare it at the far end
  task automatic shift(output int failures);
    int longest;
    int cycles;
    int shortest;
    int checked [CHAINS];
    int wrong [CHAINS];
    int total;
    int failed_chains;

    longest = 0;
    shortest = 1 << 30;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = longest + CHECKED;
    $display("scan_shift: %0d chains of %0d to %0d flops, %0d shift cycles", CHAINS, shortest, longest, cycles);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);

      // compare what the last edge brought out
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int bit_index;
          logic expected;
          bit_index = cycle - length[chain];
          if (bit_index >= 0) begin
            expected = pattern(chain, bit_index) ^ inverted[chain];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              if (wrong[chain] == 0) begin
                $display("scan_shift: chain %0d (%0d flops%s): bit %0d came out as %b after edge %0d, expected %b",
                         chain, length[chain], inverted[chain] ? ", inverting" : "",
                         bit_index, scan_out[chain], cycle, expected);
              end
              wrong[chain]++;
            end
          end
        end
      end

      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern(chain, cycle);
        end
      end
      if (cycle % 100 == 0 && cycle > 0) begin
        $display("scan_shift: %0d cycles shifted", cycle);
      end
    end

    failures = 0;
    total = 0;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += checked[chain];
      failures += wrong[chain];
      if (wrong[chain] != 0 || checked[chain] < CHECKED) begin
        failed_chains++;
        $display("scan_shift: chain %0d: %0d of %0d bits wrong", chain, wrong[chain], checked[chain]);
      end
    end
    failures += failed_chains;
    $display("scan_shift: %0d bits compared, %0d wrong, %0d of %0d chains failed", total, failures - failed_chains,
             failed_chains, CHAINS);
    scan_in = 'x;
  endtask

endmodule
