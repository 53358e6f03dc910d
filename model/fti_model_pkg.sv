// =============================================================================
// fti_model_pkg.sv
// Bit-exact reference model of the interpolator
// =============================================================================

package fti_model_pkg;

  import fti_pkg::TAPS;
  import fti_pkg::CENTER;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  // Tap k of one phase sits in bits 12k+11:12k.
  typedef logic [TAPS*12-1:0] taps_t;
  typedef logic [47:0]        group_t;
  typedef group_t             groups_t[];
  typedef logic [31:0]        words_t[];

  typedef struct {
    int pointer;
    int phase;
    int length;
    bit length_error;
    bit pointer_error;
    bit reserved_error;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Descriptor decode and checks
  // ---------------------------------------------------------------------------
  function automatic descriptor_t decode(logic [31:0] word);
    descriptor_t fields;
    fields.pointer        = int'(word[10:0]);
    fields.phase          = int'(word[18:11]);
    fields.length         = int'(word[28:19]);
    fields.length_error   = fields.length < 16 || fields.length > 512;
    fields.pointer_error  = fields.pointer >= 4 * fields.length;
    fields.reserved_error = word[31:29] != 3'b000;
    return fields;
  endfunction

  function automatic bit is_valid(descriptor_t fields);
    return !(fields.length_error || fields.pointer_error || fields.reserved_error);
  endfunction

  function automatic logic [31:0] encode(int pointer, int phase, int length);
    logic [31:0] word;
    word        = '0;
    word[10:0]  = 11'(pointer);
    word[18:11] = 8'(phase);
    word[28:19] = 10'(length);
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  function automatic int tap(taps_t taps, int k);
    logic signed [11:0] value;
    value = taps[12*k +: 12];
    return int'(value);
  endfunction

  // Drop six bits with round half to even, then clamp to 12 bits.
  function automatic logic [11:0] round_saturate(int sum);
    int quotient;
    int remainder;
    quotient  = sum >>> 6;
    remainder = sum & 63;
    if (remainder > 32 || (remainder == 32 && quotient[0])) begin
      quotient++;
    end
    if (quotient > 2047) begin
      quotient = 2047;
    end
    if (quotient < -2048) begin
      quotient = -2048;
    end
    return 12'(quotient);
  endfunction

  // ---------------------------------------------------------------------------
  // Segment
  // ---------------------------------------------------------------------------
  // Record r[j] = x[(P + j) mod 4L] for 0 <= j < 4L, and zero elsewhere.
  function automatic void exact_sums(input words_t words, input int pointer, input taps_t taps,
                                     output int sums[]);
    int count;
    int record[];
    int position;

    count  = 4 * words.size();
    record = new[count];
    for (int j = 0; j < count; j++) begin
      position  = (pointer + j) % count;
      record[j] = int'($signed(words[position / 4][8*(position % 4) +: 8]));
    end

    sums = new[count];
    for (int i = 0; i < count; i++) begin
      sums[i] = 0;
      for (int k = 0; k < TAPS; k++) begin
        position = i + k - CENTER;
        if (position >= 0 && position < count) begin
          sums[i] += tap(taps, k) * record[position];
        end
      end
    end
  endfunction

  // out_data of every group: lane l of group g is y[4g + l] in bits 12l+11:12l.
  function automatic groups_t segment_groups(words_t words, int pointer, taps_t taps);
    int      sums[];
    groups_t groups;

    exact_sums(words, pointer, taps, sums);
    groups = new[words.size()];
    for (int g = 0; g < words.size(); g++) begin
      for (int lane = 0; lane < 4; lane++) begin
        groups[g][12*lane +: 12] = round_saturate(sums[4*g + lane]);
      end
    end
    return groups;
  endfunction

endpackage
