package falcon_sbc_tb_pkg;

  // FP32 ENCODINGS
  localparam logic [31:0] FP_POS_ZERO  = 32'h0000_0000;
  localparam logic [31:0] FP_NEG_ZERO  = 32'h8000_0000;
  localparam logic [31:0] FP_POS_INF   = 32'h7F80_0000;
  localparam logic [31:0] FP_NEG_INF   = 32'hFF80_0000;
  localparam logic [31:0] FP_QNAN      = 32'h7FC0_0000;
  localparam logic [31:0] FP_MAX       = 32'h7F7F_FFFF;
  localparam logic [31:0] FP_MIN_NORM  = 32'h0080_0000;
  localparam logic [31:0] FP_ONE       = 32'h3F80_0000;

  // BLOCK SIZES
  localparam int TILES   = 16;
  localparam int PLANES  = 5;
  localparam int SLOTS   = 64;
  localparam int RAYS    = 32;
  localparam int ENTRIES = 4;

  // PIPELINE EDGES
  localparam int RECORD_EDGE    = 13;   // record register load after the accept edge, counts in pop_avail
  localparam int WRITE_EDGE     = 14;   // register-file write and full-ray check
  localparam int RESPONSE_DELAY = 2;    // pop accept to response register
  localparam int CREDIT_DELAY   = 2;    // pop accept to credit register
  localparam int FREE_DELAY     = 2;    // pop accept to the first write into its entry
  localparam int LATENCY        = 16;   // stated latency, accept to response with nothing queued
  localparam int LATENCY_LIMIT  = 18;

  // Core copy of CONTROL, TILE_ENABLE and SURVIVOR_LIMIT
  typedef struct packed {
    logic        job_enable;
    logic        fill_enable;
    logic [15:0] tile_enable;
    logic [4:0]  limit;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{job_enable: 1'b1, fill_enable: 1'b1,
                                           tile_enable: 16'hFFFF, limit: 5'd16};

  // BENCH RECORDS
  typedef struct {
    int           serial;
    longint       accept;          // accept edge
    logic [4:0]   ray;
    logic [5:0]   slot;
    logic [27:0]  reference;
    logic [207:0] result;          // {hits, keys}
    int           version_first;
    int           version_last;
    int           count_low;
    int           count_high;
    logic         uncontended;
    longint       loaded;          // edge of the record register load
  } job_t;

  typedef struct {
    logic        job_enable;
    logic        fill_enable;
    logic [15:0] tile_enable;
    logic [4:0]  limit;
    realtime     created;
    realtime     deadline;
    logic        optional;
  } version_t;

  typedef struct {
    longint edge_index;
    logic   hit;
    job_t   job;
  } response_t;

  typedef struct {
    longint     edge_index;
    logic [4:0] ray;
  } credit_t;

  // SURVIVORS and DROPPED change at the write edge, after the record register load.
  typedef struct {
    longint edge_index;
    int     survivors_low;
    int     survivors_high;
    int     dropped;
  } write_event_t;

  typedef struct {
    realtime     time_stamp;
    logic        valid;
    logic [31:0] jobs;
    logic [31:0] survivors_low;
    logic [31:0] survivors_high;
    logic [31:0] pops;
    logic [31:0] dropped;
    logic [31:0] fills;
  } counters_t;

  typedef struct {
    longint       edge_index;      // 0 = as soon as possible
    int           ray;             // -1 = any ray with a credit
    logic [5:0]   slot;
    logic [27:0]  reference;
    logic [255:0] coef;
    logic [31:0]  tmin;
    logic [31:0]  tmax;
  } job_request_t;

  typedef struct {
    longint     edge_index;
    logic [4:0] ray;
  } pop_request_t;

  typedef struct {
    longint       edge_index;      // mem_clk edge, 0 = next
    logic [5:0]   slot;
    logic [2:0]   plane;
    logic [255:0] data;
  } fill_request_t;

  typedef struct {
    logic [63:0] bits;
    int          length;
    int          tag;
  } frame_request_t;

  typedef struct {
    longint      complete;         // ring edge of the 48th bit
    int          tag;
    logic [6:0]  address;
    logic        access;           // hop was 0
    logic        write;
    realtime     access_time;
  } frame_track_t;

  // FP32 FUNCTIONS
  function automatic logic fp_is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic fp_is_inf(input logic [31:0] x);
    return x[30:0] == 31'h7F80_0000;
  endfunction

  // Maps a non-NaN value onto an unsigned scale with -0 equal to +0.
  function automatic logic [31:0] fp_order(input logic [31:0] x);
    if (x[30:0] == 0) return 32'h8000_0000;
    return x[31] ? ~x : (x | 32'h8000_0000);
  endfunction

  function automatic logic [31:0] fp_max(input logic [31:0] a, input logic [31:0] b);
    return fp_order(b) > fp_order(a) ? b : a;
  endfunction

  function automatic logic [31:0] fp_min(input logic [31:0] a, input logic [31:0] b);
    return fp_order(b) < fp_order(a) ? b : a;
  endfunction

  function automatic logic [31:0] fp_next_up(input logic [31:0] x);
    if (x[30:0] == 0) return 32'h0000_0001;
    return x[31] ? x - 32'd1 : x + 32'd1;
  endfunction

  function automatic logic [31:0] fp_next_down(input logic [31:0] x);
    if (x[30:0] == 0) return 32'h8000_0001;
    return x[31] ? x + 32'd1 : x - 32'd1;
  endfunction

  function automatic logic [31:0] fp_make(input logic sign, input int exponent, input logic [22:0] fraction);
    return {sign, 8'(exponent + 127), fraction};
  endfunction

  function automatic logic [11:0] entry_key(input logic [31:0] entry);
    if (entry[31] || entry == FP_POS_ZERO) return 12'd0;
    return entry[30:19];
  endfunction

  function automatic int find_msb(input logic [63:0] value);
    int msb;
    if (value == 0) return -1;
    msb = 0;
    for (int width = 32; width >= 1; width = width / 2) begin
      if ((value >> width) != 0) begin
        value = value >> width;
        msb = msb + width;
      end
    end
    return msb;
  endfunction

  // PLANE EVALUATION
  // Exact o*s + b, one directed rounding, results below 2^-126 flushed away from the interval.
  // Both terms are aligned 62 bits below the larger top bit. Only a term whose top lies at least 22 bits
  // lower can lose bits there, so the 64-bit floor and a sticky flag decide the rounding exactly.
  function automatic logic [31:0] plane_eval(input logic [15:0] offset, input logic [31:0] scale,
                                             input logic [31:0] bias, input logic up);
    logic [31:0] nan_result;
    logic        product_sign;
    logic        product_infinite;
    logic [23:0] scale_mantissa;
    logic [23:0] bias_mantissa;
    int          product_exponent;
    int          bias_exponent;
    logic [16:0] offset_magnitude;
    logic [63:0] product_magnitude;
    logic [63:0] bias_magnitude;
    logic [63:0] product_aligned;
    logic [63:0] bias_aligned;
    logic [63:0] magnitude;
    logic        product_sticky;
    logic        bias_sticky;
    int          top;
    int          base;
    logic        negative;
    logic        away;
    int          msb;
    int          exponent;
    logic [24:0] mantissa;
    logic        inexact;

    nan_result = up ? FP_POS_INF : FP_NEG_INF;
    if (fp_is_nan(scale) || fp_is_nan(bias)) return nan_result;

    product_sign = scale[31] ^ offset[15];
    product_infinite = fp_is_inf(scale);
    if (product_infinite && offset == 0) return nan_result;
    if (fp_is_inf(bias)) begin
      if (product_infinite && product_sign != bias[31]) return nan_result;
      return bias;
    end
    if (product_infinite) return product_sign ? FP_NEG_INF : FP_POS_INF;

    // operands as integer times a power of two
    scale_mantissa = (scale[30:23] == 0) ? {1'b0, scale[22:0]} : {1'b1, scale[22:0]};
    product_exponent = (scale[30:23] == 0) ? -149 : int'(scale[30:23]) - 150;
    bias_mantissa = (bias[30:23] == 0) ? {1'b0, bias[22:0]} : {1'b1, bias[22:0]};
    bias_exponent = (bias[30:23] == 0) ? -149 : int'(bias[30:23]) - 150;
    offset_magnitude = offset[15] ? 17'(-{offset[15], offset}) : {1'b0, offset};
    product_magnitude = 64'(offset_magnitude) * 64'(scale_mantissa);
    bias_magnitude = 64'(bias_mantissa);

    if (product_magnitude == 0 && bias_magnitude == 0) begin
      if (product_sign == bias[31]) return {product_sign, 31'd0};
      return up ? FP_POS_ZERO : FP_NEG_ZERO;
    end

    // alignment
    top = -1000;
    if (product_magnitude != 0) top = product_exponent + find_msb(product_magnitude);
    if (bias_magnitude != 0 && bias_exponent + find_msb(bias_magnitude) > top)
      top = bias_exponent + find_msb(bias_magnitude);
    base = top - 62;
    product_aligned = 64'd0;
    bias_aligned = 64'd0;
    product_sticky = 1'b0;
    bias_sticky = 1'b0;
    if (product_magnitude != 0) begin
      if (product_exponent >= base) product_aligned = product_magnitude << (product_exponent - base);
      else if (base - product_exponent > 63) product_sticky = 1'b1;
      else begin
        product_aligned = product_magnitude >> (base - product_exponent);
        product_sticky = (product_magnitude & ((64'd1 << (base - product_exponent)) - 64'd1)) != 0;
      end
    end
    if (bias_magnitude != 0) begin
      if (bias_exponent >= base) bias_aligned = bias_magnitude << (bias_exponent - base);
      else if (base - bias_exponent > 63) bias_sticky = 1'b1;
      else begin
        bias_aligned = bias_magnitude >> (base - bias_exponent);
        bias_sticky = (bias_magnitude & ((64'd1 << (base - bias_exponent)) - 64'd1)) != 0;
      end
    end

    // floor of the exact magnitude
    if (product_magnitude == 0) begin
      magnitude = bias_aligned;
      negative = bias[31];
    end else if (bias_magnitude == 0 || product_sign == bias[31]) begin
      magnitude = product_aligned + bias_aligned;
      negative = product_sign;
    end else if (product_aligned > bias_aligned || (product_aligned == bias_aligned && bias_sticky)) begin
      magnitude = product_aligned - bias_aligned - 64'(bias_sticky);
      negative = product_sign;
    end else begin
      magnitude = bias_aligned - product_aligned - 64'(product_sticky);
      negative = bias[31];
    end

    if (magnitude == 0 && !product_sticky && !bias_sticky) return up ? FP_POS_ZERO : FP_NEG_ZERO;

    // directed rounding of the magnitude
    away = up ^ negative;
    msb = find_msb(magnitude);
    exponent = msb + base;
    if (exponent < -126) return {negative, away ? 31'h0080_0000 : 31'd0};
    if (exponent > 127) return {negative, away ? 31'h7F80_0000 : 31'h7F7F_FFFF};
    inexact = product_sticky || bias_sticky;
    if (msb >= 23) begin
      mantissa = 25'(magnitude >> (msb - 23));
      if ((magnitude & ((64'd1 << (msb - 23)) - 64'd1)) != 0) inexact = 1'b1;
    end else begin
      mantissa = 25'(magnitude << (23 - msb));
    end
    if (away && inexact) begin
      mantissa = mantissa + 25'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
    end
    if (exponent > 127) return {negative, 31'h7F80_0000};
    return {negative, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  // JOB EVALUATION
  // Plane results are kept per staging word and coefficient pair, because a fill changes one word at a time.
  logic [511:0] plane_cache [logic [320:0]];

  function automatic logic [511:0] plane_results(input logic [255:0] word, input logic [31:0] scale,
                                                 input logic [31:0] bias, input logic up);
    logic [320:0] key;
    logic [511:0] results;
    key = {word, scale, bias, up};
    if (plane_cache.exists(key))
      return plane_cache[key];
    if (plane_cache.num() > 50000)
      plane_cache.delete();
    for (int position = 0; position < TILES; position++)
      results[32*position +: 32] = plane_eval(word[16*position +: 16], scale, bias, up);
    plane_cache[key] = results;
    return results;
  endfunction

  // Planes packed as plane p at [256p+255:256p]. Returns {hits[15:0], keys[191:0]}, key of position i at [12i+11:12i].
  function automatic logic [207:0] job_eval(input logic [1279:0] planes, input logic [255:0] coef,
                                            input logic [31:0] tmin, input logic [31:0] tmax);
    logic [31:0]  entry [TILES];
    logic [31:0]  exit_value [TILES];
    logic [511:0] results;
    logic [31:0]  scale;
    logic [31:0]  bias;
    logic [15:0]  hits;
    logic [191:0] keys;

    foreach (entry[i]) begin
      entry[i] = fp_is_nan(tmin) ? FP_NEG_INF : tmin;
      exit_value[i] = fp_is_nan(tmax) ? FP_POS_INF : tmax;
    end

    // normal pair: plane 0 is the entry for a scale with sign 0, plane 1 otherwise
    scale = coef[31:0];
    bias = coef[63:32];
    results = plane_results(scale[31] ? planes[511:256] : planes[255:0], scale, bias, 1'b0);
    foreach (entry[i])
      entry[i] = fp_max(entry[i], results[32*i +: 32]);
    results = plane_results(scale[31] ? planes[255:0] : planes[511:256], scale, bias, 1'b1);
    foreach (exit_value[i])
      exit_value[i] = fp_min(exit_value[i], results[32*i +: 32]);

    // edge planes: the scale sign picks the role
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      scale = coef[64 + 64*edge_index +: 32];
      bias = coef[96 + 64*edge_index +: 32];
      results = plane_results(planes[512 + 256*edge_index +: 256], scale, bias, !scale[31]);
      foreach (entry[i]) begin
        if (scale[31])
          entry[i] = fp_max(entry[i], results[32*i +: 32]);
        else
          exit_value[i] = fp_min(exit_value[i], results[32*i +: 32]);
      end
    end

    foreach (entry[i]) begin
      hits[i] = fp_order(entry[i]) <= fp_order(exit_value[i]);
      keys[12*i +: 12] = entry_key(entry[i]);
    end
    return {hits, keys};
  endfunction

  // SORT
  // Returns {count[4:0], record[255:0]}.
  function automatic logic [260:0] sort_record(input logic [15:0] hits, input logic [191:0] keys,
                                               input logic [15:0] enable, input logic [4:0] limit);
    logic [15:0]  survivors;
    logic [255:0] record;
    int           total;
    int           count;
    int           rank;

    survivors = hits & enable;
    total = $countones(survivors);
    count = (limit > 5'd16) ? 16 : int'(limit);
    if (total < count) count = total;
    record = '0;
    for (int position = 0; position < TILES; position++) begin
      if (survivors[position]) begin
        rank = 0;
        for (int other = 0; other < TILES; other++) begin
          if (survivors[other] && (keys[12*other +: 12] < keys[12*position +: 12] ||
              (keys[12*other +: 12] == keys[12*position +: 12] && other < position)))
            rank++;
        end
        if (rank < count) record[16*rank +: 16] = {4'(position), keys[12*position +: 12]};
      end
    end
    return {5'(count), record};
  endfunction

endpackage
