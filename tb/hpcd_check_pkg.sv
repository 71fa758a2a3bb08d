package hpcd_check_pkg;

  typedef logic [255:0] word_t;

  // gf(2^9) tables
  logic [8:0] gf_exp [511];
  int gf_log [512];
  logic [17:0] syndrome_term [256];

  // frame layout, forward and inverse
  int row_of [128][256];
  int word_of [256][256];
  int position_of [256][256];

  // alpha^k by stepping the lfsr of x^9 + x^4 + 1
  function automatic void build_field();
    logic [9:0] state;
    state = 10'h001;
    for (int k = 0; k < 512; k++)
      gf_log[k] = -1;
    for (int k = 0; k < 511; k++) begin
      gf_exp[k] = state[8:0];
      gf_log[state[8:0]] = k;
      state = state << 1;
      if (state[9])
        state = state ^ 10'h211;
    end
    for (int k = 0; k < 256; k++)
      syndrome_term[k] = {gf_exp[(3 * k) % 511], gf_exp[k]};
  endfunction

  function automatic int field_faults();
    int faults;
    faults = 0;
    if (gf_exp[0] != 9'h001)
      faults++;
    for (int value = 1; value < 512; value++) begin
      if (gf_log[value] < 0)
        faults++;
    end
    return faults;
  endfunction

  // row component of position p in word w, or -1 for the pad
  function automatic int layout_row(int w, int p);
    int v;
    v = (p < 128) ? p : 255 - p;
    if (p == w)
      return 255 - w;
    if (p == 255 - w)
      return -1;
    if (v > w)
      return (p < 128) ? w : 255 - w;
    return (p < 128) ? 255 - w : w;
  endfunction

  // fills the tables and returns the number of elements placed other than once
  function automatic int build_layout();
    int faults;
    int r;
    faults = 0;
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        word_of[a][b] = -1;
        position_of[a][b] = -1;
      end
    end
    for (int w = 0; w < 128; w++) begin
      for (int p = 0; p < 256; p++) begin
        r = layout_row(w, p);
        row_of[w][p] = r;
        if (r < 0)
          continue;
        if (r == p || word_of[r][p] >= 0)
          faults++;
        word_of[r][p] = w;
        position_of[r][p] = p;
        word_of[p][r] = w;
        position_of[p][r] = p;
      end
    end
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        if (a != b && word_of[a][b] < 0)
          faults++;
      end
    end
    return faults;
  endfunction

  // component syndromes of a whole frame
  function automatic void frame_syndromes(input word_t frame [128], output logic [17:0] syndrome [256]);
    int r;
    for (int c = 0; c < 256; c++)
      syndrome[c] = '0;
    for (int w = 0; w < 128; w++) begin
      for (int p = 0; p < 256; p++) begin
        if (frame[w][p] !== 1'b1)
          continue;
        r = row_of[w][p];
        if (r < 0)
          continue;
        syndrome[r] = syndrome[r] ^ syndrome_term[p];
        syndrome[p] = syndrome[p] ^ syndrome_term[r];
      end
    end
  endfunction

  function automatic logic [8:0] field_multiply(logic [8:0] a, logic [8:0] b);
    if (a == 0 || b == 0)
      return 9'h000;
    return gf_exp[(gf_log[a] + gf_log[b]) % 511];
  endfunction

  function automatic logic [8:0] field_power(logic [8:0] a, int n);
    if (a == 0)
      return 9'h000;
    return gf_exp[(gf_log[a] * n) % 511];
  endfunction

  function automatic bit field_trace(logic [8:0] c);
    logic [8:0] sum;
    logic [8:0] power;
    sum = '0;
    power = c;
    for (int i = 0; i < 9; i++) begin
      sum = sum ^ power;
      power = field_multiply(power, power);
    end
    return sum[0];
  endfunction

  // a root of z^2 + z = c for trace 0: c + c^4 + c^16 + c^64 + c^256
  function automatic logic [8:0] field_half_trace(logic [8:0] c);
    logic [8:0] sum;
    logic [8:0] power;
    sum = '0;
    power = c;
    for (int i = 0; i < 5; i++) begin
      sum = sum ^ power;
      power = field_power(power, 4);
    end
    return sum;
  endfunction

  // outcome of the component decoder: count 0 for nothing or a failure, else the positions in
  // the order in which the lane sends them (log(S1 (z + 1)) first, z the half-trace root)
  function automatic int component_decode(int component, logic [17:0] syndrome, output int first, output int second);
    logic [8:0] s1;
    logic [8:0] s3;
    logic [8:0] c;
    logic [8:0] root;
    logic [8:0] locator_first;
    logic [8:0] locator_second;
    s1 = syndrome[8:0];
    s3 = syndrome[17:9];
    first = -1;
    second = -1;
    if (s1 == 0)
      return 0;
    if (s3 == field_power(s1, 3)) begin
      first = gf_log[s1];
      return (first < 0 || first >= 256 || first == component) ? 0 : 1;
    end
    c = field_multiply(s3 ^ field_power(s1, 3), field_power(s1, 508));
    if (field_trace(c))
      return 0;
    root = field_half_trace(c);
    locator_first = field_multiply(s1, root ^ 9'h001);
    locator_second = locator_first ^ s1;
    first = gf_log[locator_first];
    second = gf_log[locator_second];
    if (first < 0 || second < 0 || first >= 256 || second >= 256 || first == component || second == component)
      return 0;
    return 2;
  endfunction

  // number of components with a nonzero syndrome
  function automatic int nonzero_components(input word_t frame [128]);
    logic [17:0] syndrome [256];
    int count;
    frame_syndromes(frame, syndrome);
    count = 0;
    for (int c = 0; c < 256; c++) begin
      if (syndrome[c] != '0)
        count++;
    end
    return count;
  endfunction

  function automatic word_t pad_mask(int w);
    word_t mask;
    mask = '0;
    mask[255 - w] = 1'b1;
    return mask;
  endfunction

  // first read cycle of a component in its window
  function automatic int first_read(int component, int decoders);
    return (component % 64) / decoders;
  endfunction

  // order-sensitive digest of a frame, to compare two returns of one frame
  function automatic logic [63:0] frame_digest(input word_t frame [128]);
    logic [63:0] digest;
    digest = '0;
    for (int w = 0; w < 128; w++) begin
      for (int k = 0; k < 4; k++)
        digest = {digest[62:0], digest[63]} ^ frame[w][64 * k +: 64] ^ 64'(4 * w + k);
    end
    return digest;
  endfunction

  function automatic int popcount(word_t value);
    int count;
    count = 0;
    for (int b = 0; b < 256; b++) begin
      if (value[b] === 1'b1)
        count++;
    end
    return count;
  endfunction

endpackage
