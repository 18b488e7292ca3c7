// ----------------------------------------------------------------------------
// rip_model_pkg.sv   Bit-exact reference model of the projector
// ----------------------------------------------------------------------------

package rip_model_pkg;

  typedef logic [191:0] pose_t;

  typedef struct packed {
    logic [63:0] quat;
    logic [63:0] delta;
    logic [63:0] pos;
  } knot_t;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam longint MODEL_CORDIC_ANGLE [16] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652,    326,   163,   81,    41,    20,   10,   5
  };

  localparam longint MODEL_GAIN_INVERSE = 39797;

  localparam longint MODEL_BASIS [4][4] = '{
    '{10923, -32768,  32768, -10923},
    '{43691,      0, -65536,  32768},
    '{10923,  32768,  32768, -32768},
    '{    0,      0,      0,  10923}
  };

  localparam logic [15:0] MODEL_INIT_CELL = 16'hBFFF;

  // ----------------------------------------------------------------------------
  // Fixed-point helpers
  // ----------------------------------------------------------------------------

  function automatic longint model_rnd(input longint value, input int unsigned shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint model_sat(input longint value, input int unsigned width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // signed 16-bit lane i of a pose or a beat
  function automatic longint model_lane(input logic [191:0] word, input int index);
    logic signed [15:0] lane;
    lane = word[16*index +: 16];
    return longint'(lane);
  endfunction

  // ----------------------------------------------------------------------------
  // Request, span check and clamp
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] model_seg(input logic [31:0] t, input int unsigned k_shift);
    return t >> k_shift;
  endfunction

  function automatic logic [15:0] model_u(input logic [31:0] t, input int unsigned k_shift);
    logic [31:0] aligned;
    aligned = t << (32 - k_shift);
    return aligned[31:16];
  endfunction

  // Offset n' - NEWEST of the request's segment n', the one segment with the
  // residue t >> K in the window of 2^(32-K) segments that ends at NEWEST + E.
  function automatic longint model_seg_offset(input logic [31:0] t, input int unsigned k_shift,
                                              input logic [31:0] newest);
    longint      window_end;
    logic [31:0] below_end;
    window_end = (k_shift <= 23) ? (longint'(1) <<< (31 - k_shift)) - 1 : 2;
    below_end = (newest + 32'(window_end) - model_seg(t, k_shift)) & (32'hFFFF_FFFF >> k_shift);
    return window_end - longint'(below_end);
  endfunction

  // n' placed from NEWEST as it stood in the cycle after the header
  function automatic logic [31:0] model_place(input logic [31:0] t, input int unsigned k_shift,
                                              input logic [31:0] newest);
    return newest + 32'(model_seg_offset(t, k_shift, newest));
  endfunction

  // later revision: a request placed at n' waits while it is more than one
  // knot interval past the newest knot
  function automatic bit model_placed_wait(input logic [31:0] t, input int unsigned k_shift,
                                           input logic [31:0] placed, input logic [31:0] newest);
    logic signed [31:0] offset;
    logic [31:0]        fraction;
    offset = placed - newest;
    fraction = t & ~(32'hFFFF_FFFF << k_shift);
    return offset >= 2 || (offset == 1 && fraction != 0);
  endfunction

  function automatic bit model_knot_wait(input logic [31:0] t, input int unsigned k_shift,
                                         input logic [31:0] newest);
    return model_placed_wait(t, k_shift, model_place(t, k_shift, newest), newest);
  endfunction

  // Span check and clamp at issue of a request placed at n'. The offset
  // n' - NEWEST is a 32-bit two's-complement difference, and segments are
  // returned in the store's numbering, so seg mod 256 is the slot.
  function automatic void model_span(input logic [31:0] t, input int unsigned k_shift,
                                     input logic [31:0] placed, input logic [31:0] newest,
                                     input int unsigned count, output bit wait_knots,
                                     output logic [31:0] seg, output logic [15:0] u,
                                     output bit clamp_old);
    logic signed [31:0] difference;
    longint             offset;
    longint             usable;
    logic [31:0]        oldest;

    difference = placed - newest;
    offset = longint'(difference);
    usable = (count < 255) ? count : 255;
    oldest = newest - 32'(usable) + 1;
    wait_knots = (count < 4);
    clamp_old = 0;
    seg = placed;
    u = model_u(t, k_shift);

    if (wait_knots)
      return;

    // n' + 2 > NEWEST and n' - 1 < OLDEST, as offsets from NEWEST
    if (offset + 2 > 0) begin
      seg = newest - 2;
      u = 16'hFFFF;
    end else if (offset - 1 < 1 - usable) begin
      seg = oldest + 1;
      u = 16'h0000;
      clamp_old = 1;
    end
  endfunction

  // a request placed with the same NEWEST as it is checked against
  function automatic void model_clamp(input logic [31:0] t, input int unsigned k_shift,
                                      input logic [31:0] newest, input int unsigned count,
                                      output bit wait_knots, output logic [31:0] seg,
                                      output logic [15:0] u, output bit clamp_old);
    model_span(t, k_shift, model_place(t, k_shift, newest), newest, count, wait_knots, seg, u, clamp_old);
  endfunction

  // ----------------------------------------------------------------------------
  // Spline unit
  // ----------------------------------------------------------------------------

  function automatic void model_quat_mul(input longint a [4], input longint b [4],
                                         output longint product [4]);
    longint sum [4];
    sum[0] = a[0] * b[0] - a[1] * b[1] - a[2] * b[2] - a[3] * b[3];
    sum[1] = a[0] * b[1] + a[1] * b[0] + a[2] * b[3] - a[3] * b[2];
    sum[2] = a[0] * b[2] - a[1] * b[3] + a[2] * b[0] + a[3] * b[1];
    sum[3] = a[0] * b[3] + a[1] * b[2] - a[2] * b[1] + a[3] * b[0];
    for (int i = 0; i < 4; i++)
      product[i] = model_sat(model_rnd(sum[i], 16), 18);
  endfunction

  // truncated exponential map of C_j times the delta of one knot
  function automatic void model_exp_map(input longint weight, input logic [63:0] delta,
                                        output longint map [4]);
    longint square;
    for (int c = 0; c < 3; c++)
      map[c+1] = model_sat(model_rnd(weight * (model_lane(192'(delta), c) <<< 2), 17), 18);
    square = model_sat(model_rnd(map[1] * map[1] + map[2] * map[2] + map[3] * map[3], 16), 18);
    map[0] = 65536 - ((square + 1) >>> 1);
  endfunction

  function automatic longint model_basis(input int j, input longint u1, input longint u2,
                                         input longint u3);
    return model_rnd(MODEL_BASIS[j][0] * 65536 + MODEL_BASIS[j][1] * u1
                     + MODEL_BASIS[j][2] * u2 + MODEL_BASIS[j][3] * u3, 16);
  endfunction

  function automatic pose_t model_pose(input knot_t knots [4], input logic [15:0] u,
                                       input pose_t ref_pose);
    longint u1;
    longint u2;
    longint u3;
    longint basis [4];
    longint cumulative [4];
    longint position [3];
    longint sum;
    longint start [4];
    longint map1 [4];
    longint map2 [4];
    longint map3 [4];
    longint first [4];
    longint second [4];
    longint rq [4];
    longint pxx, pyy, pzz, pxy, pxz, pyz, pwx, pwy, pwz;
    longint m [3][3];
    longint a [3][3];
    pose_t pose;

    // basis
    u1 = longint'(u);
    u2 = model_rnd(u1 * u1, 16);
    u3 = model_rnd(u2 * u1, 16);
    for (int j = 0; j < 4; j++)
      basis[j] = model_basis(j, u1, u2, u3);
    cumulative[0] = 0;
    cumulative[1] = basis[1] + basis[2] + basis[3];
    cumulative[2] = basis[2] + basis[3];
    cumulative[3] = basis[3];

    // position
    for (int c = 0; c < 3; c++) begin
      sum = 0;
      for (int k = 0; k < 4; k++)
        sum += basis[k] * model_lane(192'(knots[k].pos), c);
      position[c] = model_sat(model_rnd(sum, 16), 18);
    end

    // rotation
    for (int i = 0; i < 4; i++)
      start[i] = model_lane(192'(knots[0].quat), i) <<< 2;
    model_exp_map(cumulative[1], knots[1].delta, map1);
    model_exp_map(cumulative[2], knots[2].delta, map2);
    model_exp_map(cumulative[3], knots[3].delta, map3);
    model_quat_mul(start, map1, first);
    model_quat_mul(map2, map3, second);
    model_quat_mul(first, second, rq);

    // rotation matrix
    pxx = model_sat(model_rnd(rq[1] * rq[1], 16), 18);
    pyy = model_sat(model_rnd(rq[2] * rq[2], 16), 18);
    pzz = model_sat(model_rnd(rq[3] * rq[3], 16), 18);
    pxy = model_sat(model_rnd(rq[1] * rq[2], 16), 18);
    pxz = model_sat(model_rnd(rq[1] * rq[3], 16), 18);
    pyz = model_sat(model_rnd(rq[2] * rq[3], 16), 18);
    pwx = model_sat(model_rnd(rq[0] * rq[1], 16), 18);
    pwy = model_sat(model_rnd(rq[0] * rq[2], 16), 18);
    pwz = model_sat(model_rnd(rq[0] * rq[3], 16), 18);
    m[0][0] = model_sat(65536 - 2 * (pyy + pzz), 18);
    m[0][1] = model_sat(2 * (pxy - pwz), 18);
    m[0][2] = model_sat(2 * (pxz + pwy), 18);
    m[1][0] = model_sat(2 * (pxy + pwz), 18);
    m[1][1] = model_sat(65536 - 2 * (pxx + pzz), 18);
    m[1][2] = model_sat(2 * (pyz - pwx), 18);
    m[2][0] = model_sat(2 * (pxz - pwy), 18);
    m[2][1] = model_sat(2 * (pyz + pwx), 18);
    m[2][2] = model_sat(65536 - 2 * (pxx + pyy), 18);

    // inverse reference pose
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 3; k++)
        a[r][k] = model_lane(ref_pose, 3 * r + k) <<< 2;
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        sum = a[r][0] * m[0][c] + a[r][1] * m[1][c] + a[r][2] * m[2][c];
        pose[16*(3*r+c) +: 16] = 16'(model_sat(model_rnd(sum, 18), 16));
      end
      sum = a[r][0] * position[0] + a[r][1] * position[1] + a[r][2] * position[2];
      pose[16*(9+r) +: 16] = 16'(model_sat(model_rnd(sum, 16) + model_lane(ref_pose, 9 + r), 16));
    end
    return pose;
  endfunction

  // ----------------------------------------------------------------------------
  // Point path
  // ----------------------------------------------------------------------------

  function automatic void model_transform(input pose_t pose, input logic signed [15:0] x, y, z,
                                          output logic signed [17:0] tx, ty, tz);
    longint result [3];
    longint sum;
    for (int r = 0; r < 3; r++) begin
      sum = model_lane(pose, 3 * r) * longint'(x) + model_lane(pose, 3 * r + 1) * longint'(y)
          + model_lane(pose, 3 * r + 2) * longint'(z) + (model_lane(pose, 9 + r) <<< 14);
      result[r] = model_sat(model_rnd(sum, 14), 18);
    end
    tx = 18'(result[0]);
    ty = 18'(result[1]);
    tz = 18'(result[2]);
  endfunction

  // sixteen vectoring iterations, angle modulo 2^20
  function automatic void model_cordic_vector(inout longint x, inout longint y,
                                              inout logic [19:0] angle);
    longint x_next;
    longint y_next;
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        angle = angle + 20'(MODEL_CORDIC_ANGLE[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        angle = angle - 20'(MODEL_CORDIC_ANGLE[i]);
      end
      x = x_next;
      y = y_next;
    end
  endfunction

  function automatic longint model_remove_gain(input longint x);
    return (x * MODEL_GAIN_INVERSE + 32768) >>> 16;
  endfunction

  function automatic void model_cordic_a(input logic signed [17:0] x, y,
                                         output logic [15:0] az, output logic [21:0] h);
    longint vx;
    longint vy;
    logic [19:0] angle;

    // pre-rotation by half a turn
    if (x < 0) begin
      vx = -longint'(x);
      vy = -longint'(y);
      angle = 20'h80000;
    end else begin
      vx = longint'(x);
      vy = longint'(y);
      angle = 20'h00000;
    end

    vx = vx <<< 2;
    vy = vy <<< 2;
    model_cordic_vector(vx, vy, angle);
    az = angle[19:4];
    h = 22'(model_remove_gain(vx));
  endfunction

  function automatic void model_cordic_b(input logic [21:0] h, input logic signed [17:0] z,
                                         output logic [15:0] el, output logic [16:0] rc);
    longint vx;
    longint vy;
    logic [19:0] angle;

    vx = longint'(h);
    vy = longint'(z) <<< 2;
    angle = 20'h00000;
    model_cordic_vector(vx, vy, angle);
    el = angle[19:4];
    rc = 17'(model_remove_gain(vx) >>> 3);
  endfunction

  function automatic bit model_point(input pose_t pose, input logic [63:0] beat,
                                     input logic [15:0] az_origin, el_origin,
                                     input logic [3:0] az_shift, el_shift,
                                     output logic [5:0] row, output logic [6:0] col,
                                     output logic [13:0] rc);
    logic signed [17:0] tx;
    logic signed [17:0] ty;
    logic signed [17:0] tz;
    logic [15:0] az;
    logic [15:0] el;
    logic [21:0] h;
    logic [16:0] range_code;
    logic [15:0] az_offset;
    logic [15:0] el_offset;
    logic [15:0] az_bin;
    logic [15:0] el_bin;

    model_transform(pose, beat[15:0], beat[31:16], beat[47:32], tx, ty, tz);
    model_cordic_a(tx, ty, az, h);
    model_cordic_b(h, tz, el, range_code);

    // cell map
    az_offset = az - az_origin;
    el_offset = el - el_origin;
    az_bin = az_offset >> az_shift;
    el_bin = el_offset >> el_shift;
    col = az_bin[6:0];
    row = el_bin[5:0];
    rc = range_code[13:0];
    return (az_bin < 16'd128) && (el_bin < 16'd64) && (range_code < 17'h03FFF);
  endfunction

  // ----------------------------------------------------------------------------
  // Image
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] model_merge(input logic [15:0] old_cell, input bit image_parity,
                                              input bit live, input logic [13:0] rc);
    if ((old_cell[15] != image_parity) || (old_cell[13:0] > rc))
      return {image_parity, live, rc};
    return old_cell;
  endfunction

  function automatic logic [15:0] model_shown_cell(input logic [15:0] old_cell,
                                                   input bit image_parity);
    if (old_cell[15] != image_parity)
      return {image_parity, 1'b0, 14'h3FFF};
    return old_cell;
  endfunction

  function automatic logic [2:0] model_bank(input logic [5:0] row, input logic [4:0] wcol);
    logic [6:0] sum;
    sum = 7'(row) + 7'(wcol);
    return sum[2:0];
  endfunction

  function automatic logic [7:0] model_addr(input logic [5:0] row, input logic [4:0] wcol);
    return {row, wcol[4:3]};
  endfunction

  class rip_image_model;
    logic [15:0] cells [64][128];
    bit image_parity;

    function new();
      for (int r = 0; r < 64; r++)
        for (int c = 0; c < 128; c++)
          cells[r][c] = MODEL_INIT_CELL;
      image_parity = 0;
    endfunction

    function void apply(logic [5:0] row, logic [6:0] col, bit live, logic [13:0] rc);
      cells[row][col] = model_merge(cells[row][col], image_parity, live, rc);
    endfunction

    function logic [63:0] readout_word(int w);
      logic [63:0] word;
      int r;
      int k;
      r = w / 32;
      k = w % 32;
      for (int j = 0; j < 4; j++)
        word[16*j +: 16] = model_shown_cell(cells[r][4*k+j], image_parity);
      return word;
    endfunction

    function void finish_readout();
      for (int r = 0; r < 64; r++)
        for (int c = 0; c < 128; c++)
          cells[r][c] = model_shown_cell(cells[r][c], image_parity);
      image_parity = !image_parity;
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Constant check
  // ----------------------------------------------------------------------------

  function automatic bit model_constants_ok();
    real pi;
    real scale;
    real gain;
    real angle;
    longint expected;
    bit ok;

    pi = 4.0 * $atan(1.0);
    scale = 1.0;
    gain = 1.0;
    ok = 1;
    for (int i = 0; i < 16; i++) begin
      angle = 1048576.0 * $atan(scale) / (2.0 * pi);
      expected = longint'($floor(angle + 0.5));
      if (expected != MODEL_CORDIC_ANGLE[i]) begin
        $display("model: CORDIC angle %0d is %0d, computed %0d", i, MODEL_CORDIC_ANGLE[i], expected);
        ok = 0;
      end
      gain = gain * $sqrt(1.0 + scale * scale);
      scale = scale / 2.0;
    end

    // the sixteen-stage gain and the quoted 1.6467602581 must agree
    expected = longint'($floor(65536.0 / gain + 0.5));
    if (expected != MODEL_GAIN_INVERSE || longint'($floor(65536.0 / 1.6467602581 + 0.5)) != expected) begin
      $display("model: gain inverse is %0d, computed %0d", MODEL_GAIN_INVERSE, expected);
      ok = 0;
    end
    return ok;
  endfunction

endpackage
