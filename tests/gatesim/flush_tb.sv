// Scan flush testbench
`timescale 1ps/1ps

module flush_tb;

  localparam int PERIOD = 10000;
  localparam int CHECKED = 48;
  localparam int MESSAGES = 5;

  `include "flush_dut.svh"

  int cycle [CLOCKS];
  int last_cycle [CLOCKS];
  int checked [CHAINS];
  int errors [CHAINS];
  int failures = 0;
  int finished = 0;

  // Flush pattern of 0011 four times, a single 1 among 25 bits, then zeros
  function automatic logic pattern_bit(input int position);
    if (position < 16) begin
      return position % 4 >= 2;
    end
    return position == 28;
  endfunction

  // Size the run by the longest chain on each clock
  initial begin
    for (int c = 0; c < CLOCKS; c++) begin
      cycle[c] = 0;
      last_cycle[c] = 0;
    end
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      errors[k] = 0;
      if (chain_length(k) + CHECKED > last_cycle[chain_clock(k)]) begin
        last_cycle[chain_clock(k)] = chain_length(k) + CHECKED;
      end
    end
  end

  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    // Run each clock at the shift period, the later ones offset by part of a period
    initial begin
      clock[c] = 1'b0;
      #(c * PERIOD / (2 * CLOCKS));
      forever #(PERIOD / 2) clock[c] = ~clock[c];
    end

    // Drive the bit of the coming cycle on the falling edge
    always @(negedge clock[c]) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (chain_clock(k) == c) begin
          chain_in[k] <= pattern_bit(cycle[c]);
        end
      end
    end

    // Compare the chain output with the bit shifted in its length earlier
    always @(posedge clock[c]) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (chain_clock(k) == c && cycle[c] >= chain_length(k) && cycle[c] < chain_length(k) + CHECKED) begin
          logic expected;
          expected = pattern_bit(cycle[c] - chain_length(k)) ^ chain_parity(k);
          checked[k]++;
          if (chain_out[k] !== expected) begin
            errors[k]++;
            if (errors[k] <= MESSAGES) begin
              $display("flush: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)", k,
                       cycle[c], chain_out[k], expected, cycle[c] - chain_length(k));
            end
          end
        end
      end
      cycle[c]++;
      if (cycle[c] == last_cycle[c]) begin
        finished++;
      end
      if (cycle[c] % 1000 == 0 && cycle[c] < last_cycle[c]) begin
        $display("flush: clock %0d at cycle %0d of %0d", c, cycle[c], last_cycle[c]);
      end
    end
  end

  // Summary once every clock has run its chains through
  initial begin
    wait (finished == CLOCKS);
    for (int k = 0; k < CHAINS; k++) begin
      $display("flush: chain %0d, %0d flops, parity %0d: %0d bits checked, %0d wrong", k, chain_length(k),
               chain_parity(k), checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] != CHECKED) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FLUSH PASS");
    end else begin
      $display("FLUSH FAIL, %0d of %0d chains wrong", failures, CHAINS);
    end
    $finish;
  end

endmodule
