// ----------------------------------------------------------------------------
// model_selftest.sv   Reference model against real arithmetic
// ----------------------------------------------------------------------------

module model_selftest;
  import rip_model_pkg::*;

  // ----------------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------------

  localparam real    PI               = 3.14159265358979323846;
  localparam real    ANGLE_LSB        = 2.0 * PI / 65536.0;
  localparam real    AZ_FAR           = 8192.0;   // 32.8 m in 4 mm units
  localparam real    EL_FAR           = 16384.0;  // 65.5 m
  localparam real    ANGLE_LIMIT      = 2.0;      // LSB
  localparam real    AZ_NEAR          = 16384.0;  // LSB times radius
  localparam real    EL_NEAR          = 32768.0;  // LSB times range
  localparam real    CODE_RANGE       = 1024.0;   // 4.1 m
  localparam real    CODE_SHARE       = 0.01;     // share off by two beyond 4.1 m
  localparam real    HORIZONTAL_LIMIT = 9.0;      // mm
  localparam real    SMALL_DELTA      = 0.05;     // rad
  localparam real    LARGE_DELTA      = 0.5;      // rad
  localparam real    ROTATION_SMALL   = 4.0;      // Q1.14 LSB
  localparam real    ROTATION_LARGE   = 160.0;    // Q1.14 LSB
  localparam real    TRANSLATION      = 4.0;      // 4 mm LSB
  localparam int     POINT_TRIALS     = 20000;
  localparam int     POSE_TRIALS      = 1000;
  localparam int     SHOW_LIMIT       = 10;

  int errors = 0;
  int unsigned state = 32'h2545_F491;

  function automatic void fail(input string message);
    if (errors < SHOW_LIMIT)
      $display("MISMATCH %s", message);
    errors++;
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers and real helpers
  // ----------------------------------------------------------------------------

  // xorshift32, so both simulators see the same cases
  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * (real'(next_random()) / 4294967296.0);
  endfunction

  function automatic longint round_real(input real value);
    return longint'($floor(value + 0.5));
  endfunction

  function automatic longint lane(input logic [191:0] word, input int index);
    logic signed [15:0] value;
    value = word[16*index +: 16];
    return longint'(value);
  endfunction

  function automatic void random_direction(output real v [3]);
    real norm;
    do begin
      for (int i = 0; i < 3; i++)
        v[i] = uniform(-1.0, 1.0);
      norm = $sqrt(v[0] * v[0] + v[1] * v[1] + v[2] * v[2]);
    end while (norm > 1.0 || norm < 0.01);
    for (int i = 0; i < 3; i++)
      v[i] = v[i] / norm;
  endfunction

  function automatic void random_unit_quat(output real q [4]);
    real norm;
    do begin
      for (int i = 0; i < 4; i++)
        q[i] = uniform(-1.0, 1.0);
      norm = $sqrt(q[0] * q[0] + q[1] * q[1] + q[2] * q[2] + q[3] * q[3]);
    end while (norm > 1.0 || norm < 0.01);
    for (int i = 0; i < 4; i++)
      q[i] = q[i] / norm;
  endfunction

  function automatic void quat_mul(input real a [4], input real b [4], output real p [4]);
    p[0] = a[0] * b[0] - a[1] * b[1] - a[2] * b[2] - a[3] * b[3];
    p[1] = a[0] * b[1] + a[1] * b[0] + a[2] * b[3] - a[3] * b[2];
    p[2] = a[0] * b[2] - a[1] * b[3] + a[2] * b[0] + a[3] * b[1];
    p[3] = a[0] * b[3] + a[1] * b[2] - a[2] * b[1] + a[3] * b[0];
  endfunction

  // exact exponential map of a rotation vector
  function automatic void quat_exp(input real v [3], output real q [4]);
    real angle;
    angle = $sqrt(v[0] * v[0] + v[1] * v[1] + v[2] * v[2]);
    q[0] = $cos(angle / 2.0);
    for (int i = 0; i < 3; i++)
      q[i+1] = (angle > 0.0) ? $sin(angle / 2.0) * v[i] / angle : 0.0;
  endfunction

  function automatic void quat_matrix(input real q [4], output real m [3][3]);
    m[0][0] = 1.0 - 2.0 * (q[2] * q[2] + q[3] * q[3]);
    m[0][1] = 2.0 * (q[1] * q[2] - q[0] * q[3]);
    m[0][2] = 2.0 * (q[1] * q[3] + q[0] * q[2]);
    m[1][0] = 2.0 * (q[1] * q[2] + q[0] * q[3]);
    m[1][1] = 1.0 - 2.0 * (q[1] * q[1] + q[3] * q[3]);
    m[1][2] = 2.0 * (q[2] * q[3] - q[0] * q[1]);
    m[2][0] = 2.0 * (q[1] * q[3] - q[0] * q[2]);
    m[2][1] = 2.0 * (q[2] * q[3] + q[0] * q[1]);
    m[2][2] = 1.0 - 2.0 * (q[1] * q[1] + q[2] * q[2]);
  endfunction

  function automatic void real_basis(input real u, output real b [4]);
    b[0] = (1.0 - u) * (1.0 - u) * (1.0 - u) / 6.0;
    b[1] = (3.0 * u * u * u - 6.0 * u * u + 4.0) / 6.0;
    b[2] = (-3.0 * u * u * u + 3.0 * u * u + 3.0 * u + 1.0) / 6.0;
    b[3] = u * u * u / 6.0;
  endfunction

  function automatic logic [15:0] q14(input real value);
    return 16'(round_real(value * 16384.0));
  endfunction

  function automatic real angle_error(input logic [15:0] angle, input real expected);
    real difference;
    difference = real'(angle) - expected / ANGLE_LSB;
    difference = difference - 65536.0 * $floor(difference / 65536.0 + 0.5);
    return (difference < 0.0) ? -difference : difference;
  endfunction

  function automatic real magnitude(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic void rodrigues(input real v [3], output real m [3][3]);
    real angle;
    real k [3];
    real skew [3][3];
    angle = $sqrt(v[0] * v[0] + v[1] * v[1] + v[2] * v[2]);
    for (int i = 0; i < 3; i++)
      k[i] = v[i] / angle;
    skew = '{'{0.0, -k[2], k[1]}, '{k[2], 0.0, -k[0]}, '{-k[1], k[0], 0.0}};
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        m[r][c] = ((r == c) ? 1.0 : 0.0) + $sin(angle) * skew[r][c];
        for (int i = 0; i < 3; i++)
          m[r][c] += (1.0 - $cos(angle)) * skew[r][i] * skew[i][c];
      end
    end
  endfunction

  // The quaternion reference is held to Rodrigues' formula and the matrix
  // product, so a sign slip shared with the model cannot pass unseen.
  task automatic check_reference();
    real v1 [3];
    real v2 [3];
    real q1 [4];
    real q2 [4];
    real q [4];
    real m [3][3];
    real m1 [3][3];
    real m2 [3][3];
    real expected;
    real worst;
    worst = 0.0;
    for (int trial = 0; trial < 100; trial++) begin
      random_direction(v1);
      random_direction(v2);
      for (int i = 0; i < 3; i++) begin
        v1[i] = v1[i] * uniform(0.01, 3.0);
        v2[i] = v2[i] * uniform(0.01, 3.0);
      end
      quat_exp(v1, q1);
      quat_exp(v2, q2);
      quat_mul(q1, q2, q);
      quat_matrix(q, m);
      rodrigues(v1, m1);
      rodrigues(v2, m2);
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++) begin
          expected = m1[r][0] * m2[0][c] + m1[r][1] * m2[1][c] + m1[r][2] * m2[2][c];
          if (magnitude(m[r][c] - expected) > worst)
            worst = magnitude(m[r][c] - expected);
        end
      end
    end
    if (worst > 1.0e-9)
      fail($sformatf("real quaternion reference off by %g", worst));
    $display("reference: quaternion matrices within %.1e of Rodrigues products", worst);
  endtask

  // ----------------------------------------------------------------------------
  // Constants and basis
  // ----------------------------------------------------------------------------

  task automatic check_constants();
    if (!model_constants_ok())
      fail("CORDIC angle table or gain inverse");
  endtask

  task automatic check_basis();
    longint u2;
    longint u3;
    longint value;
    longint sum;
    real exact [4];
    real worst;
    worst = 0.0;
    for (int u = 0; u < 65536; u += 7) begin
      u2 = (longint'(u) * u + 32768) >>> 16;
      u3 = (u2 * u + 32768) >>> 16;
      real_basis(real'(u) / 65536.0, exact);
      sum = 0;
      for (int j = 0; j < 4; j++) begin
        value = model_basis(j, longint'(u), u2, u3);
        sum += value;
        if (magnitude(real'(value) - 65536.0 * exact[j]) > worst)
          worst = magnitude(real'(value) - 65536.0 * exact[j]);
      end
      if (sum < 65533 || sum > 65539)
        fail($sformatf("basis sum %0d at u = %0d", sum, u));
    end
    if (worst > 2.0)
      fail($sformatf("basis function off by %f LSB", worst));
    $display("basis: worst %.2f LSB of 2^-16, sums within 65536 +- 3", worst);
  endtask

  // ----------------------------------------------------------------------------
  // Transform
  // ----------------------------------------------------------------------------

  task automatic check_transform();
    pose_t pose;
    logic signed [15:0] point [3];
    logic signed [17:0] result [3];
    real expected;
    real worst;
    int saturated;
    worst = 0.0;
    saturated = 0;
    for (int trial = 0; trial < POINT_TRIALS / 4; trial++) begin
      for (int i = 0; i < 6; i++)
        pose[32*i +: 32] = next_random();
      for (int i = 0; i < 3; i++)
        point[i] = 16'(next_random());
      model_transform(pose, point[0], point[1], point[2], result[0], result[1], result[2]);
      for (int r = 0; r < 3; r++) begin
        expected = real'(lane(pose, 9 + r));
        for (int c = 0; c < 3; c++)
          expected += real'(lane(pose, 3 * r + c)) / 16384.0 * real'(point[c]);
        if (expected >= 131071.5) begin
          saturated++;
          if (result[r] != 18'sd131071)
            fail($sformatf("transform %0d not saturated high", result[r]));
        end else if (expected < -131072.5) begin
          saturated++;
          if (result[r] != -18'sd131072)
            fail($sformatf("transform %0d not saturated low", result[r]));
        end else begin
          if (magnitude(real'(result[r]) - expected) > worst)
            worst = magnitude(real'(result[r]) - expected);
          if (magnitude(real'(result[r]) - expected) > 0.5 + 1.0e-9)
            fail($sformatf("transform %0d against %f", result[r], expected));
        end
      end
    end
    $display("transform: worst %.3f LSB, %0d saturated rows", worst, saturated);
  endtask

  // ----------------------------------------------------------------------------
  // CORDIC pipelines
  // ----------------------------------------------------------------------------

  task automatic check_cordic();
    real direction [3];
    real size;
    longint coordinate [3];
    logic signed [17:0] point [3];
    logic [15:0] az;
    logic [15:0] el;
    logic [21:0] h;
    logic [16:0] rc;
    real radius;
    real range;
    real error_az;
    real error_el;
    real worst_az;
    real worst_el;
    real near_az;
    real near_el;
    real worst_h;
    longint code_error;
    int far_codes;
    int off_by_two;
    worst_az = 0.0;
    worst_el = 0.0;
    near_az = 0.0;
    near_el = 0.0;
    worst_h = 0.0;
    far_codes = 0;
    off_by_two = 0;

    for (int trial = 0; trial < POINT_TRIALS; trial++) begin
      random_direction(direction);
      size = $pow(2.0, uniform(0.0, 17.5));
      for (int i = 0; i < 3; i++) begin
        coordinate[i] = round_real(size * direction[i]);
        if (coordinate[i] > 131071)
          coordinate[i] = 131071;
        if (coordinate[i] < -131072)
          coordinate[i] = -131072;
        point[i] = 18'(coordinate[i]);
      end

      // corners of the transform range
      if (trial < 8) begin
        point[0] = ((trial & 1) != 0) ? -18'sd131072 : 18'sd131071;
        point[1] = ((trial & 2) != 0) ? -18'sd131072 : 18'sd0;
        point[2] = ((trial & 4) != 0) ? -18'sd131072 : 18'sd131071;
      end

      radius = $sqrt(real'(point[0]) * real'(point[0]) + real'(point[1]) * real'(point[1]));
      range = $sqrt(radius * radius + real'(point[2]) * real'(point[2]));
      if (radius < 1.0)
        continue;
      model_cordic_a(point[0], point[1], az, h);
      model_cordic_b(h, point[2], el, rc);

      // angles
      error_az = angle_error(az, $atan2(real'(point[1]), real'(point[0])));
      error_el = angle_error(el, $atan2(real'(point[2]), radius));
      if (radius >= AZ_FAR && error_az > worst_az)
        worst_az = error_az;
      if (range >= EL_FAR && error_el > worst_el)
        worst_el = error_el;
      if ((error_az - ANGLE_LIMIT) * radius > near_az)
        near_az = (error_az - ANGLE_LIMIT) * radius;
      if ((error_el - ANGLE_LIMIT) * range > near_el)
        near_el = (error_el - ANGLE_LIMIT) * range;
      if (error_az > ANGLE_LIMIT + ((radius >= AZ_FAR) ? 0.0 : AZ_NEAR / radius))
        fail($sformatf("azimuth %0d off by %.2f LSB at (%0d, %0d)", az, error_az, point[0], point[1]));
      if (error_el > ANGLE_LIMIT + ((range >= EL_FAR) ? 0.0 : EL_NEAR / range))
        fail($sformatf("elevation %0d off by %.2f LSB at (%0d, %0d, %0d)", el, error_el,
                       point[0], point[1], point[2]));

      // ranges
      if (magnitude(real'(h) - 4.0 * radius) > worst_h)
        worst_h = magnitude(real'(h) - 4.0 * radius);
      if (magnitude(real'(h) - 4.0 * radius) > HORIZONTAL_LIMIT)
        fail($sformatf("horizontal range %0d against %f mm", h, 4.0 * radius));
      code_error = longint'(rc) - longint'($floor(4.0 * range / 8.0));
      if (range >= CODE_RANGE) begin
        far_codes++;
        if (code_error > 1 || code_error < -1)
          off_by_two++;
      end
      if (code_error > 2 || code_error < -1)
        fail($sformatf("range code %0d against %f", rc, range / 2.0));
    end

    if (real'(off_by_two) > CODE_SHARE * real'(far_codes))
      fail($sformatf("%0d of %0d range codes off by two", off_by_two, far_codes));
    $display("cordic: far azimuth worst %.2f LSB, far elevation worst %.2f LSB", worst_az, worst_el);
    $display("cordic: near excess times radius worst %.0f (azimuth), %.0f (elevation)", near_az, near_el);
    $display("cordic: horizontal range worst %.2f mm, %0d of %0d range codes beyond 4.1 m off by two",
             worst_h, off_by_two, far_codes);
  endtask

  // ----------------------------------------------------------------------------
  // Whole point and cell map
  // ----------------------------------------------------------------------------

  task automatic check_point_case(input int x, input int y, input int z,
                                  input logic [15:0] az_origin, input logic [15:0] el_origin,
                                  input logic [3:0] az_shift, input bit kept,
                                  input int row, input int col, input int rc);
    pose_t identity;
    logic [5:0] row_out;
    logic [6:0] col_out;
    logic [13:0] rc_out;
    bit kept_out;
    identity = '0;
    identity[16*0 +: 16] = 16'h4000;
    identity[16*4 +: 16] = 16'h4000;
    identity[16*8 +: 16] = 16'h4000;
    kept_out = model_point(identity, {16'h0000, 16'(z), 16'(y), 16'(x)}, az_origin, el_origin,
                           az_shift, 4'd7, row_out, col_out, rc_out);
    if (kept_out != kept)
      fail($sformatf("point (%0d, %0d, %0d) kept %0d", x, y, z, kept_out));
    else if (kept && (int'(row_out) != row || int'(col_out) != col || int'(rc_out) > rc + 1 || int'(rc_out) + 1 < rc))
      fail($sformatf("point (%0d, %0d, %0d) at row %0d col %0d rc %0d", x, y, z,
                     row_out, col_out, rc_out));
  endtask

  // Angles sit mid-bin, so only the range code may differ from the hand value.
  task automatic check_points();
    // ahead, behind, origin half a turn away
    check_point_case(1000, 25, 0, 16'h0000, 16'hFFC0, 4'd9, 1, 0, 0, 500);
    check_point_case(-1000, -25, 0, 16'h0000, 16'hFFC0, 4'd9, 1, 0, 64, 500);
    check_point_case(1000, 25, 0, 16'h8000, 16'hFFC0, 4'd9, 1, 0, 64, 500);

    // elevation rows
    check_point_case(1000, 25, 305, 16'h0000, 16'hFFC0, 4'd9, 1, 24, 0, 522);
    check_point_case(1000, 25, 900, 16'h0000, 16'hFFC0, 4'd9, 1, 60, 0, 672);
    check_point_case(1000, 25, 1100, 16'h0000, 16'hFFC0, 4'd9, 0, 0, 0, 0);
    check_point_case(1000, 25, -300, 16'h0000, 16'hFFC0, 4'd9, 0, 0, 0, 0);
    check_point_case(1000, 25, -300, 16'h0000, 16'hF000, 4'd9, 1, 8, 0, 522);

    // columns past 127
    check_point_case(25, 1000, 0, 16'h0000, 16'hFFC0, 4'd7, 1, 0, 125, 500);
    check_point_case(-25, 1000, 0, 16'h0000, 16'hFFC0, 4'd7, 0, 0, 0, 0);

    // range codes 16005 and 16384
    check_point_case(32000, 800, 0, 16'h0000, 16'hFFC0, 4'd9, 1, 0, 0, 16005);
    check_point_case(32767, 300, 0, 16'h0000, 16'hFFC0, 4'd9, 0, 0, 0, 0);
  endtask

  // cell map and drop rule on the model's own CORDIC results
  task automatic check_cell_map();
    pose_t pose;
    logic [63:0] beat;
    logic [15:0] az_origin;
    logic [15:0] el_origin;
    logic [3:0] az_shift;
    logic [3:0] el_shift;
    logic signed [17:0] point [3];
    logic [15:0] az;
    logic [15:0] el;
    logic [21:0] h;
    logic [16:0] rc;
    logic [15:0] az_bin;
    logic [15:0] el_bin;
    logic [5:0] row_out;
    logic [6:0] col_out;
    logic [13:0] rc_out;
    bit kept;
    bit kept_out;
    real q [4];
    real m [3][3];
    int kept_count;
    kept_count = 0;
    for (int trial = 0; trial < POINT_TRIALS / 4; trial++) begin
      random_unit_quat(q);
      quat_matrix(q, m);
      pose = '0;
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++)
          pose[16*(3*r+c) +: 16] = q14(m[r][c]);
        pose[16*(9+r) +: 16] = 16'(round_real(uniform(-500.0, 500.0)));
      end
      beat[31:0] = next_random();
      beat[63:32] = next_random();
      if (trial % 4 == 0)
        beat[15:0] = 16'(32750 + next_random() % 18);
      az_origin = 16'(next_random());
      el_origin = 16'(next_random());
      az_shift = 4'(7 + next_random() % 9);
      el_shift = 4'(8 + next_random() % 8);
      if (trial % 4 == 0) begin
        pose = '0;
        pose[16*0 +: 16] = 16'h4000;
        pose[16*4 +: 16] = 16'h4000;
        pose[16*8 +: 16] = 16'h4000;
        beat[47:16] = '0;
        az_origin = 16'hC000;
        el_origin = 16'hC000;
      end

      model_transform(pose, beat[15:0], beat[31:16], beat[47:32], point[0], point[1], point[2]);
      model_cordic_a(point[0], point[1], az, h);
      model_cordic_b(h, point[2], el, rc);
      az_bin = 16'((32'(az) + 32'h1_0000 - 32'(az_origin)) % 32'h1_0000) / (16'd1 << az_shift);
      el_bin = 16'((32'(el) + 32'h1_0000 - 32'(el_origin)) % 32'h1_0000) / (16'd1 << el_shift);
      kept = (az_bin <= 127) && (el_bin <= 63) && (rc <= 17'd16382);
      kept_count += kept;

      kept_out = model_point(pose, beat, az_origin, el_origin, az_shift, el_shift,
                             row_out, col_out, rc_out);
      if (kept_out != kept || (kept && (16'(row_out) != el_bin || 16'(col_out) != az_bin || 17'(rc_out) != rc)))
        fail($sformatf("cell map of beat %h kept %0d row %0d col %0d", beat, kept_out, row_out, col_out));
    end
    $display("cell map: %0d of %0d points kept", kept_count, POINT_TRIALS / 4);
  endtask

  // ----------------------------------------------------------------------------
  // Spline against a real cumulative B-spline
  // ----------------------------------------------------------------------------

  task automatic check_spline(input real delta_limit, input real rotation_limit);
    knot_t knots [4];
    pose_t ref_pose;
    pose_t pose;
    logic [15:0] u;
    real q [4];
    real v [3];
    real size;
    real start [4];
    real delta [4][3];
    real map [4][4];
    real first [4];
    real second [4];
    real rotation [4];
    real m [3][3];
    real a [3][3];
    real basis [4];
    real cumulative [4];
    real position [3];
    real expected;
    real error;
    real worst_rotation;
    real worst_translation;
    worst_rotation = 0.0;
    worst_translation = 0.0;

    for (int trial = 0; trial < POSE_TRIALS; trial++) begin
      // knots
      for (int k = 0; k < 4; k++) begin
        random_unit_quat(q);
        random_direction(v);
        size = uniform(0.0, delta_limit);
        knots[k].quat = {q14(q[3]), q14(q[2]), q14(q[1]), q14(q[0])};
        knots[k].delta = {16'(k), q14(size * v[2]), q14(size * v[1]), q14(size * v[0])};
        knots[k].pos = '0;
        for (int c = 0; c < 3; c++)
          knots[k].pos[16*c +: 16] = 16'(next_random());
        for (int c = 0; c < 3; c++)
          delta[k][c] = real'(lane(192'(knots[k].delta), c)) / 16384.0;
      end
      for (int i = 0; i < 4; i++)
        start[i] = real'(lane(192'(knots[0].quat), i)) / 16384.0;

      // reference pose
      random_unit_quat(q);
      quat_matrix(q, m);
      ref_pose = '0;
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++)
          ref_pose[16*(3*r+c) +: 16] = q14(m[r][c]);
        ref_pose[16*(9+r) +: 16] = 16'(round_real(uniform(-2000.0, 2000.0)));
      end
      for (int r = 0; r < 3; r++)
        for (int c = 0; c < 3; c++)
          a[r][c] = real'(lane(ref_pose, 3 * r + c)) / 16384.0;

      u = (trial == 0) ? 16'h0000 : (trial == 1) ? 16'hFFFF : 16'(next_random());
      pose = model_pose(knots, u, ref_pose);

      // real spline
      real_basis(real'(u) / 65536.0, basis);
      cumulative[1] = basis[1] + basis[2] + basis[3];
      cumulative[2] = basis[2] + basis[3];
      cumulative[3] = basis[3];
      for (int j = 1; j < 4; j++) begin
        for (int c = 0; c < 3; c++)
          v[c] = cumulative[j] * delta[j][c];
        quat_exp(v, q);
        for (int i = 0; i < 4; i++)
          map[j][i] = q[i];
      end
      quat_mul(start, map[1], first);
      quat_mul(map[2], map[3], second);
      quat_mul(first, second, rotation);
      quat_matrix(rotation, m);
      for (int c = 0; c < 3; c++) begin
        position[c] = 0.0;
        for (int k = 0; k < 4; k++)
          position[c] += basis[k] * real'(lane(192'(knots[k].pos), c));
      end

      // compare
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++) begin
          expected = 16384.0 * (a[r][0] * m[0][c] + a[r][1] * m[1][c] + a[r][2] * m[2][c]);
          if (expected > 32767.0)
            expected = 32767.0;
          if (expected < -32768.0)
            expected = -32768.0;
          error = magnitude(real'(lane(pose, 3 * r + c)) - expected);
          if (error > worst_rotation)
            worst_rotation = error;
          if (error > rotation_limit)
            fail($sformatf("rotation %0d%0d is %0d against %f", r, c, lane(pose, 3 * r + c), expected));
        end
        expected = real'(lane(ref_pose, 9 + r));
        for (int k = 0; k < 3; k++)
          expected += a[r][k] * position[k];
        if (expected > 32767.0)
          expected = 32767.0;
        if (expected < -32768.0)
          expected = -32768.0;
        error = magnitude(real'(lane(pose, 9 + r)) - expected);
        if (error > worst_translation)
          worst_translation = error;
        if (error > TRANSLATION)
          fail($sformatf("translation %0d is %0d against %f", r, lane(pose, 9 + r), expected));
      end
    end
    $display("spline: deltas to %.2f rad, rotation worst %.2f LSB (limit %.0f), translation worst %.2f LSB",
             delta_limit, worst_rotation, rotation_limit, worst_translation);
  endtask

  // ----------------------------------------------------------------------------
  // Request clamp
  // ----------------------------------------------------------------------------

  task automatic check_clamp_case(input logic [31:0] t, input int unsigned k_shift,
                                  input logic [31:0] newest, input int unsigned count,
                                  input bit wait_knots, input logic [31:0] seg,
                                  input logic [15:0] u, input bit clamp_old);
    bit wait_out;
    logic [31:0] seg_out;
    logic [15:0] u_out;
    bit clamp_out;
    model_clamp(t, k_shift, newest, count, wait_out, seg_out, u_out, clamp_out);
    if (wait_out != wait_knots)
      fail($sformatf("clamp t %h newest %0d count %0d wait %0d", t, newest, count, wait_out));
    else if (!wait_knots && (seg_out != seg || u_out != u || clamp_out != clamp_old))
      fail($sformatf("clamp t %h newest %0d count %0d gives %0d %h %0d", t, newest, count,
                     seg_out, u_out, clamp_out));
  endtask

  task automatic check_clamp();
    // segment and fraction
    if (model_seg(32'h0123_4567, 20) != 32'd18 || model_u(32'h0123_4567, 20) != 16'h3456)
      fail("segment or fraction at K = 20");
    if (model_seg(32'h0123_4567, 8) != 32'h0001_2345 || model_u(32'h0123_4567, 8) != 16'h6700)
      fail("segment or fraction at K = 8");
    if (model_seg(32'h0123_4567, 24) != 32'd1 || model_u(32'h0123_4567, 24) != 16'h2345)
      fail("segment or fraction at K = 24");

    // newest 100, 50 knots, oldest 51
    check_clamp_case({12'd60, 20'h8_0000}, 20, 100, 50, 0, 60, 16'h8000, 0);
    check_clamp_case({12'd98, 20'h0_0010}, 20, 100, 50, 0, 98, 16'h0001, 0);
    check_clamp_case({12'd99, 20'h0_0000}, 20, 100, 50, 0, 98, 16'hFFFF, 0);
    check_clamp_case({12'd52, 20'h1_2340}, 20, 100, 50, 0, 52, 16'h1234, 0);
    check_clamp_case({12'd51, 20'h1_2340}, 20, 100, 50, 0, 52, 16'h0000, 1);
    check_clamp_case({12'd60, 20'h0_0000}, 20, 100, 3, 1, 0, 0, 0);

    // a full store keeps 255 usable knots
    check_clamp_case({12'd647, 20'h0_0000}, 20, 900, 256, 0, 647, 16'h0000, 0);
    check_clamp_case({12'd646, 20'h0_0000}, 20, 900, 256, 0, 647, 16'h0000, 1);

    // segments wrap at 2^12 for K = 20
    check_clamp_case({12'd4095, 20'h4_0000}, 20, 8193, 10, 0, 8191, 16'h4000, 0);
    check_clamp_case({12'd0, 20'h4_0000}, 20, 8193, 10, 0, 8191, 16'hFFFF, 0);
    check_clamp_case({12'd4088, 20'h4_0000}, 20, 8193, 10, 0, 8185, 16'h0000, 1);

    // window ends at NEWEST + 2^(31-K) - 1 up to K = 23
    check_clamp_case({12'd2047, 20'h0_0000}, 20, 0, 10, 0, 32'hFFFF_FFFE, 16'hFFFF, 0);
    check_clamp_case({12'd2048, 20'h0_0000}, 20, 0, 10, 0, 32'hFFFF_FFF8, 16'h0000, 1);
    check_clamp_case({9'd235, 23'h00_0000}, 23, 1000, 256, 0, 747, 16'h0000, 0);
    check_clamp_case({9'd234, 23'h00_0000}, 23, 1000, 256, 0, 747, 16'h0000, 1);
    check_clamp_case({9'd487, 23'h00_0000}, 23, 1000, 256, 0, 998, 16'hFFFF, 0);
    check_clamp_case({9'd231, 23'h00_0000}, 23, 1000, 256, 0, 998, 16'hFFFF, 0);
    check_clamp_case({9'd232, 23'h00_0000}, 23, 1000, 256, 0, 747, 16'h0000, 1);

    // and at NEWEST + 2 from K = 24: every usable segment of a full store
    check_clamp_case({8'd147, 24'h80_0000}, 24, 405, 256, 0, 403, 16'h8000, 0);
    check_clamp_case({8'd152, 24'h00_0100}, 24, 405, 256, 0, 152, 16'h0001, 0);
    check_clamp_case({8'd24, 24'h12_3456}, 24, 405, 256, 0, 280, 16'h1234, 0);
    check_clamp_case({8'd18, 24'hFF_FFFF}, 24, 405, 256, 0, 274, 16'hFFFF, 0);
    check_clamp_case({8'd151, 24'h40_0000}, 24, 405, 256, 0, 403, 16'hFFFF, 0);
    check_clamp_case({8'd150, 24'h00_0000}, 24, 405, 256, 0, 403, 16'hFFFF, 0);
    check_clamp_case({8'd51, 24'h40_0000}, 24, 405, 100, 0, 307, 16'h4000, 0);
    check_clamp_case({8'd50, 24'h40_0000}, 24, 405, 100, 0, 307, 16'h0000, 1);
    check_clamp_case({8'd205, 24'h40_0000}, 24, 405, 100, 0, 307, 16'h0000, 1);
    check_clamp_case({4'd4, 28'hABC_DEF0}, 28, 118, 7, 0, 116, 16'hABCD, 0);
    check_clamp_case({4'd9, 28'h000_0000}, 28, 118, 7, 0, 113, 16'h0000, 1);
    check_clamp_case({4'd8, 28'h800_0000}, 28, 118, 7, 0, 116, 16'hFFFF, 0);
    check_clamp_case({2'd3, 30'h2000_0000}, 30, 1000, 256, 0, 998, 16'hFFFF, 0);
    check_clamp_case({1'd0, 31'h0000_0000}, 31, 1000, 256, 0, 998, 16'hFFFF, 0);

    // later revision wait rule
    if (model_knot_wait({12'd11, 20'h0_0000}, 20, 10) || !model_knot_wait({12'd11, 20'h0_0001}, 20, 10)
        || model_knot_wait({12'd5, 20'h0_0000}, 20, 10))
      fail("knot wait rule");
    if (!model_knot_wait({12'd2057, 20'h0_0000}, 20, 10) || model_knot_wait({12'd2058, 20'h0_0000}, 20, 10))
      fail("knot wait rule at the ends of the K = 20 window");
    if (!model_knot_wait({8'd151, 24'h00_0000}, 24, 405) || model_knot_wait({8'd150, 24'h00_0000}, 24, 405)
        || !model_knot_wait({8'd150, 24'h00_0001}, 24, 405) || model_knot_wait({8'd152, 24'h00_0000}, 24, 405)
        || model_knot_wait({8'd18, 24'h00_0000}, 24, 405))
      fail("knot wait rule at K = 24");
  endtask

  // ----------------------------------------------------------------------------
  // Image rules
  // ----------------------------------------------------------------------------

  task automatic check_image();
    rip_image_model image;
    bit used [8][256];
    logic [2:0] bank;
    logic [7:0] address;
    int collisions;

    // merge rule
    if (model_merge(16'hBFFF, 0, 1, 14'd100) != 16'h4064)
      fail("merge into a stale cell");
    if (model_merge(16'h4064, 0, 0, 14'd100) != 16'h4064)
      fail("merge at an equal range");
    if (model_merge(16'h4064, 0, 0, 14'd99) != 16'h0063)
      fail("merge of a nearer point");
    if (model_merge(16'h0063, 1, 0, 14'd500) != 16'h81F4)
      fail("merge into a cell of the last frame");

    // bank and address map is one to one
    collisions = 0;
    for (int r = 0; r < 64; r++) begin
      for (int k = 0; k < 32; k++) begin
        bank = model_bank(6'(r), 5'(k));
        address = model_addr(6'(r), 5'(k));
        if (used[bank][address])
          collisions++;
        used[bank][address] = 1;
      end
    end
    if (collisions != 0)
      fail($sformatf("%0d bank address collisions", collisions));
    if (model_bank(6'd5, 5'd7) != 3'd4 || model_addr(6'd5, 5'd7) != 8'd20)
      fail("bank of row 5 word 7");
    if (model_bank(6'd63, 5'd31) != 3'd6 || model_addr(6'd63, 5'd31) != 8'd255)
      fail("bank of row 63 word 31");

    // one frame by hand
    image = new();
    if (image.readout_word(0) != 64'h3FFF_3FFF_3FFF_3FFF)
      fail("empty image word");
    image.apply(6'd3, 7'd5, 1, 14'd100);
    image.apply(6'd3, 7'd5, 0, 14'd200);
    image.apply(6'd3, 7'd5, 0, 14'd100);
    image.apply(6'd3, 7'd6, 1, 14'd7);
    image.apply(6'd3, 7'd5, 0, 14'd99);
    if (image.readout_word(97) != 64'h3FFF_4007_0063_3FFF)
      fail($sformatf("frame 0 word 97 is %h", image.readout_word(97)));
    if (image.cells[3][4] != 16'hBFFF || image.cells[3][5] != 16'h0063)
      fail("readout changed the image");
    image.finish_readout();
    if (image.image_parity != 1 || image.cells[3][4] != 16'h3FFF || image.cells[3][5] != 16'h0063)
      fail("write back after frame 0");

    // the next frame sees every cell stale
    image.apply(6'd3, 7'd5, 0, 14'd500);
    if (image.readout_word(97) != 64'hBFFF_BFFF_81F4_BFFF)
      fail($sformatf("frame 1 word 97 is %h", image.readout_word(97)));
    image.finish_readout();
    if (image.image_parity != 0 || image.readout_word(2047) != 64'h3FFF_3FFF_3FFF_3FFF)
      fail("frame 2 word 2047");
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    check_reference();
    check_constants();
    check_basis();
    check_transform();
    check_cordic();
    check_points();
    check_cell_map();
    check_spline(SMALL_DELTA, ROTATION_SMALL);
    check_spline(LARGE_DELTA, ROTATION_LARGE);
    check_clamp();
    check_image();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d model self-test mismatches", errors);
    end
    $finish;
  end

endmodule
