// Scan shift through every chain

  localparam real HALF_NS = 5.0;

  int errors = 0;
  int checked [CHAIN_COUNT];
  int missed [CHAIN_COUNT];
  bit [31:0] lfsr [CHAIN_COUNT];
  bit sent [CHAIN_COUNT][$];

  // Step one chain's pattern source
  function automatic bit next_bit(int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out) begin
      lfsr[chain] ^= 32'hA3000000;
    end
    return out;
  endfunction

  initial begin
    int total;
    total = 2 * LONGEST + 16;
    scan_en = 1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 32'h1234567 + 32'h9E3779B * chain;
      checked[chain] = 0;
      missed[chain] = 0;
    end
    $display("scan shift: %0d chains, the longest of %0d flops, %0d shift cycles at %0.0f ns",
             CHAIN_COUNT, LONGEST, total, 2 * HALF_NS);

    for (int cycle = 0; cycle < total; cycle++) begin
      // Drive the next bit of every chain in the low phase
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        bit value;
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[CHAIN_FIRST + chain] = value;
      end
      #(HALF_NS);

      // Compare each output with the bit sent one chain length earlier
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic expected;
        logic seen;
        if (cycle < CHAIN_LENGTH[chain]) begin
          continue;
        end
        expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
        seen = scan_out[CHAIN_FIRST + chain];
        checked[chain]++;
        if (seen !== expected) begin
          missed[chain]++;
          if (missed[chain] <= 3) begin
            $display("scan shift: chain %0d, cycle %0d: scan_out is %b, %b expected", CHAIN_FIRST + chain, cycle,
                     seen, expected);
          end
        end
      end

      shift_clock = 1;
      #(HALF_NS);
      shift_clock = 0;
      if (cycle % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, total);
      end
    end

    // Report every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan shift: chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", CHAIN_FIRST + chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain],
               missed[chain]);
      if (missed[chain] != 0 || checked[chain] <= CHAIN_LENGTH[chain]) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAIN_COUNT);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains", CHAIN_COUNT);
    end
    $finish;
  end
