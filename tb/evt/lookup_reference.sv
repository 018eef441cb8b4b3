// Lookup and walk arithmetic written straight from the interface formulas
package lookup_reference;

  typedef struct {
    bit          keep;
    longint      t_rel;
    longint      tot;
    logic [53:0] word;
  } result_t;

  function automatic longint wrap(longint value, int bits);
    longint modulus = longint'(1) << bits;
    value = value % modulus;
    if (value < 0) value += modulus;
    return value;
  endfunction

  function automatic longint as_signed(longint value, int bits);
    if (value >= (longint'(1) << (bits - 1))) value -= longint'(1) << bits;
    return value;
  endfunction

  // Floor division by a power of two, as >>> does
  function automatic longint shift_floor(longint value, int bits);
    longint divisor = longint'(1) << bits;
    longint quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient -= 1;
    return quotient;
  endfunction

  function automatic result_t hit(int sample, int tot_coarse, int lead_code, int trail_code,
                                  int lead_table, int trail_table, int scale,
                                  int a, int b, int c, int window_start, int window_width,
                                  bit not_calibrated);
    result_t r;
    longint fine_lead  = (longint'(lead_table) * scale) >> 15;
    longint fine_trail = (longint'(trail_table) * scale) >> 15;
    longint t_lead  = wrap((longint'(sample) << 11) - fine_lead, 22);
    longint t_trail = wrap((wrap(sample + tot_coarse, 11) << 11) - fine_trail, 22);
    longint difference = as_signed(wrap(t_trail - t_lead, 22), 22);
    longint tot;
    longint walk;
    longint t_corr;
    if (trail_code == 255)      tot = 16383;
    else if (difference < 0)    tot = 0;
    else if (difference > 16383) tot = 16383;
    else                        tot = difference;
    // no walk term without a trailing edge
    if (trail_code == 255) walk = 0;
    else walk = a + shift_floor(longint'(b) * tot, 16) + shift_floor(longint'(c) * ((tot * tot) >> 10), 22);
    t_corr  = wrap(t_lead - walk, 22);
    r.t_rel = as_signed(wrap(t_corr - (longint'(window_start) << 11), 22), 22);
    r.tot   = tot;
    r.keep  = r.t_rel >= 0 && r.t_rel < (longint'(window_width) << 11);
    r.word  = {not_calibrated, trail_code == 255, 20'(r.t_rel), 16'(tot), 8'(lead_code), 8'(trail_code)};
    return r;
  endfunction

endpackage
