// ============================================================================
// dpu_slice_ref_pkg.sv : slice testbench reference arithmetic
// ============================================================================

package dpu_slice_ref_pkg;

  // ---- Complex samples ----------------------------------------------------
  function automatic longint sample_re(logic [31:0] value);
    return longint'($signed(value[15:0]));
  endfunction

  function automatic longint sample_im(logic [31:0] value);
    return longint'($signed(value[31:16]));
  endfunction

  function automatic logic [31:0] pack_sample(longint re, longint im);
    logic [15:0] re16;
    logic [15:0] im16;
    re16 = re[15:0];
    im16 = im[15:0];
    return {im16, re16};
  endfunction

  // ---- Result rounding ----------------------------------------------------
  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint round_part(longint acc, int shift);
    longint bias;
    bias = longint'(1) << (14 + shift);
    return saturate16((acc + bias) >>> (15 + shift));
  endfunction

  function automatic logic [31:0] round_result(longint acc_re, longint acc_im, int shift);
    return pack_sample(round_part(acc_re, shift), round_part(acc_im, shift));
  endfunction

  // ---- Map arithmetic -----------------------------------------------------
  function automatic int magnitude(logic [31:0] value);
    int a;
    int b;
    a = int'(sample_re(value));
    b = int'(sample_im(value));
    if (a < 0)
      a = -a;
    if (b < 0)
      b = -b;
    if (a >= b)
      return a + (b >> 2);
    return b + (a >> 2);
  endfunction

  function automatic int log2_value(int mag);
    int n;
    int m;
    if (mag == 0)
      return 0;
    n = 0;
    for (int i = 0; i < 16; i++)
      if (mag[i])
        n = i;
    if (n >= 8)
      m = (mag >> (n - 8)) & 8'hFF;
    else
      m = (mag << (8 - n)) & 8'hFF;
    return n * 256 + m;
  endfunction

  function automatic logic [31:0] map_word(int r, int d, int sum);
    logic [31:0] word;
    word = '0;
    word[15:0] = sum[15:0];
    word[22:16] = d[6:0];
    word[30:23] = r[7:0];
    return word;
  endfunction

endpackage
