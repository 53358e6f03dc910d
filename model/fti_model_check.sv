// =============================================================================
// fti_model_check.sv
// Hand-computed cases for the reference model
// =============================================================================

module fti_model_check;

  import fti_pkg::TAPS;
  import fti_pkg::CENTER;
  import fti_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(string name, int seen, int expected);
    if (seen == expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s: expected %0d, seen %0d", name, expected, seen);
    end
  endfunction

  function automatic int as_int(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int lane(groups_t groups, int i);
    return as_int(groups[i / 4][12 * (i % 4) +: 12]);
  endfunction

  // Length, pointer and reserved errors as bits 2, 1 and 0
  function automatic int error_bits(descriptor_t fields);
    return 4 * int'(fields.length_error) + 2 * int'(fields.pointer_error) + int'(fields.reserved_error);
  endfunction

  function automatic taps_t single_tap(int k, int value);
    taps_t taps;
    taps = '0;
    taps[12*k +: 12] = 12'(value);
    return taps;
  endfunction

  // Words whose samples are all equal
  function automatic words_t constant_words(int length, int sample);
    words_t words;
    words = new[length];
    foreach (words[n]) begin
      words[n] = {4{8'(sample)}};
    end
    return words;
  endfunction

  initial begin
    descriptor_t fields;
    words_t      words;
    taps_t       taps;
    groups_t     groups;

    // -------------------------------------------------------------------------
    // Descriptor decode
    // -------------------------------------------------------------------------
    // 0x1007FFFF: P = 2047, phase = 255, L = 512, valid
    fields = decode(32'h1007_FFFF);
    check("decode pointer", fields.pointer, 2047);
    check("decode phase", fields.phase, 255);
    check("decode length", fields.length, 512);
    check("decode valid", int'(is_valid(fields)), 1);
    // P = 64 with L = 16: 64 >= 4L, pointer error alone
    fields = decode(encode(64, 0, 16));
    check("pointer error", error_bits(fields), 'b010);
    // L = 0: length error, and P = 0 >= 4L is a pointer error
    fields = decode(32'h0000_0000);
    check("length 0 errors", error_bits(fields), 'b110);
    // L = 15 and L = 1023 with P = 0: length error alone
    fields = decode(encode(0, 0, 15));
    check("length 15 errors", error_bits(fields), 'b100);
    fields = decode(encode(0, 0, 1023));
    check("length 1023 errors", error_bits(fields), 'b100);
    // Bit 29 set on a valid descriptor: reserved error alone
    fields = decode(encode(0, 0, 16) | 32'h2000_0000);
    check("reserved error", error_bits(fields), 'b001);

    // -------------------------------------------------------------------------
    // Rounding and saturation of one sum
    // -------------------------------------------------------------------------
    // 32/64 = 0.5 is a tie, 0 is even: 0
    check("tie 0.5", as_int(round_saturate(32)), 0);
    // 96/64 = 1.5 is a tie, 1 is odd: 2
    check("tie 1.5", as_int(round_saturate(96)), 2);
    // -32/64 = -0.5 is a tie, floor -1 is odd: 0
    check("tie -0.5", as_int(round_saturate(-32)), 0);
    // -96/64 = -1.5 is a tie, floor -2 is even: -2
    check("tie -1.5", as_int(round_saturate(-96)), -2);
    // 33/64 lies above the half: 1
    check("above half", as_int(round_saturate(33)), 1);
    // -33/64: floor -1 with remainder 31, below the half: -1
    check("below half", as_int(round_saturate(-33)), -1);
    // 131008/64 = 2047 exactly, no saturation: 2047
    check("largest", as_int(round_saturate(131008)), 2047);
    // 131040/64 = 2047.5, a tie rounding to 2048: saturates to 2047
    check("saturate high", as_int(round_saturate(131040)), 2047);
    // -131104/64 = -2048.5, a tie rounding to -2048: -2048
    check("tie at low end", as_int(round_saturate(-131104)), -2048);
    // -131136/64 = -2049: saturates to -2048
    check("saturate low", as_int(round_saturate(-131136)), -2048);

    // -------------------------------------------------------------------------
    // Unit coefficient at tap CENTER: y[i] = 16 r[i]
    // -------------------------------------------------------------------------
    // L = 16 and x[m] = m - 32, so with P = 5 the record is r[j] = x[(5 + j) mod 64]
    words = new[16];
    foreach (words[n]) begin
      for (int m = 0; m < 4; m++) begin
        words[n][8*m +: 8] = 8'(4 * n + m - 32);
      end
    end
    taps   = single_tap(CENTER, 1024);
    groups = segment_groups(words, 5, taps);
    // y[0] = 16 x[5] = 16 (-27)
    check("unit y[0]", lane(groups, 0), -432);
    // y[58] = 16 x[63] = 16 (31)
    check("unit y[58]", lane(groups, 58), 496);
    // y[63] = 16 x[68 mod 64] = 16 (-28)
    check("unit y[63]", lane(groups, 63), -448);

    // -------------------------------------------------------------------------
    // Ties through the filter
    // -------------------------------------------------------------------------
    // h[CENTER] = 2 and every sample 16: sum 32, a tie to 0
    groups = segment_groups(constant_words(16, 16), 0, single_tap(CENTER, 2));
    check("tie down to even", lane(groups, 20), 0);
    // h[CENTER] = 2 and every sample 48: sum 96, a tie to 2
    groups = segment_groups(constant_words(16, 48), 0, single_tap(CENTER, 2));
    check("tie up to even", lane(groups, 20), 2);

    // -------------------------------------------------------------------------
    // Saturation through the filter
    // -------------------------------------------------------------------------
    taps = '0;
    for (int k = 0; k < TAPS; k++) begin
      taps[12*k +: 12] = 12'd2047;
    end
    // Every sample 127: TAPS 2047 127 / 64 is far above 2047
    groups = segment_groups(constant_words(16, 127), 0, taps);
    check("saturate filter high", lane(groups, 32), 2047);
    // Every sample -128: far below -2048
    groups = segment_groups(constant_words(16, -128), 0, taps);
    check("saturate filter low", lane(groups, 32), -2048);

    // -------------------------------------------------------------------------
    // Zero-padded ends
    // -------------------------------------------------------------------------
    // h[CENTER-1] = h[CENTER+1] = 1024, every sample 10: interior 2 10240 / 64
    taps = single_tap(CENTER - 1, 1024) | single_tap(CENTER + 1, 1024);
    groups = segment_groups(constant_words(16, 10), 0, taps);
    check("interior", lane(groups, 30), 320);
    // y[0] misses r[-1]: 10240 / 64
    check("padded head", lane(groups, 0), 160);
    // y[63] misses r[64]: 10240 / 64
    check("padded tail", lane(groups, 63), 160);
    // P = 63 = 4L - 1 and x[63] = 127 alone: r[0] = 127 reaches y[1] = 1024 127 / 64
    words = constant_words(16, 0);
    words[15][31:24] = 8'd127;
    groups = segment_groups(words, 63, taps);
    check("x[P] at r[0]", lane(groups, 1), 2032);
    // y[63] would see x[P] again at r[64] if the record wrapped: 0
    check("x[P] not at r[64]", lane(groups, 63), 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
