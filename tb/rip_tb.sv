// ----------------------------------------------------------------------------
// rip_tb.sv   Self-checking top-level testbench of rip_top
// ----------------------------------------------------------------------------

module rip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rip_model_pkg::*;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam int  GROUP_POINTS   = 114;
  localparam int  IMAGE_WORDS    = 2048;
  localparam int  RETRY_LIMIT    = 400;
  localparam int  RING_TIMEOUT   = 40;
  localparam int  ERROR_LIMIT    = 60;
  localparam real TWO_PI         = 6.283185307179586;
  localparam real WATCHDOG_NS    = 2.0e6;

  // NEWEST can move this many cycles after a knot's last beat: input and
  // holding registers, and a write held off by one read burst.
  localparam int  NEWEST_LAG     = 16;

  localparam int  TOP_NODE       = 2;

  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ  = 2'b10;
  localparam logic [1:0] CMD_FETCH = 2'b11;
  localparam logic [1:0] ST_OPEN   = 2'b00;
  localparam logic [1:0] ST_DONE   = 2'b01;
  localparam logic [1:0] ST_RETRY  = 2'b10;
  localparam logic [1:0] ST_ERROR  = 2'b11;

  // partition register map
  localparam logic [7:0] P_CTRL      = 8'h00;
  localparam logic [7:0] P_AZ_ORIGIN = 8'h01;
  localparam logic [7:0] P_EL_ORIGIN = 8'h02;
  localparam logic [7:0] P_BIN_SHIFT = 8'h03;
  localparam logic [7:0] P_STATUS    = 8'h08;
  localparam logic [7:0] P_DROPPED   = 8'h09;
  localparam logic [7:0] P_DISCARDED = 8'h0A;
  localparam logic [7:0] P_STALLS    = 8'h0B;
  localparam logic [7:0] P_FRAMES    = 8'h0C;

  // top register map
  localparam logic [7:0] T_CTRL          = 8'h00;
  localparam logic [7:0] T_KNOT_BASE_LO  = 8'h01;
  localparam logic [7:0] T_KNOT_BASE_HI  = 8'h02;
  localparam logic [7:0] T_FLAGS         = 8'h03;
  localparam logic [7:0] T_KNOT_COUNT    = 8'h04;
  localparam logic [7:0] T_NEWEST_LO     = 8'h05;
  localparam logic [7:0] T_NEWEST_HI     = 8'h06;
  localparam logic [7:0] T_DISCARDED     = 8'h07;
  localparam logic [7:0] T_SENSOR_STATUS = 8'h08;
  localparam logic [7:0] T_REF_STAGE     = 8'h10;
  localparam logic [7:0] T_REF_COMMIT    = 8'h1C;
  localparam logic [7:0] T_REF_POSE      = 8'h80;

  localparam logic [3:0] FLAG_CLAMP_OLD      = 4'b0001;
  localparam logic [3:0] FLAG_KNOT_GAP       = 4'b0010;
  localparam logic [3:0] FLAG_KNOT_DISCARDED = 4'b0100;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  logic [63:0] kn_tdata = 64'h0;
  logic        kn_tvalid = 1'b0;
  logic        kn_tlast = 1'b0;
  wire         kn_tready;

  logic [15:0] ring_in_data = 16'h0;
  logic        ring_in_sof = 1'b0;
  logic [15:0] ring_tx_data = 16'h0;
  logic        ring_tx_sof = 1'b0;
  bit          core_reset_request = 1'b1;
  bit          ring_reset_request = 1'b1;
  wire  [15:0] ring_out_data;
  wire         ring_out_sof;

  logic [63:0] pt_tdata [4];
  logic [3:0]  pt_tvalid = 4'h0;
  logic [3:0]  pt_tlast = 4'h0;
  wire  [3:0]  pt_tready;

  wire  [63:0] im_tdata [4];
  wire  [3:0]  im_tvalid;
  wire  [3:0]  im_tlast;
  wire  [3:0]  im_tuser;
  logic [3:0]  im_tready = 4'h0;

  // outputs as sampled at the last clock edge
  logic [3:0]  pt_ready_seen = 4'h0;
  logic        kn_ready_seen = 1'b0;
  logic [63:0] im_data_seen [4];
  logic [3:0]  im_valid_seen = 4'h0;
  logic [3:0]  im_last_seen = 4'h0;
  logic [3:0]  im_user_seen = 4'h0;

  rip_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .kn_tdata      (kn_tdata),
    .kn_tvalid     (kn_tvalid),
    .kn_tlast      (kn_tlast),
    .kn_tready     (kn_tready),
    .ring_in_data  (ring_in_data),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data),
    .ring_out_sof  (ring_out_sof),
    .pt0_tdata     (pt_tdata[0]),
    .pt0_tvalid    (pt_tvalid[0]),
    .pt0_tlast     (pt_tlast[0]),
    .pt0_tready    (pt_tready[0]),
    .pt1_tdata     (pt_tdata[1]),
    .pt1_tvalid    (pt_tvalid[1]),
    .pt1_tlast     (pt_tlast[1]),
    .pt1_tready    (pt_tready[1]),
    .pt2_tdata     (pt_tdata[2]),
    .pt2_tvalid    (pt_tvalid[2]),
    .pt2_tlast     (pt_tlast[2]),
    .pt2_tready    (pt_tready[2]),
    .pt3_tdata     (pt_tdata[3]),
    .pt3_tvalid    (pt_tvalid[3]),
    .pt3_tlast     (pt_tlast[3]),
    .pt3_tready    (pt_tready[3]),
    .im0_tdata     (im_tdata[0]),
    .im0_tvalid    (im_tvalid[0]),
    .im0_tlast     (im_tlast[0]),
    .im0_tuser     (im_tuser[0]),
    .im0_tready    (im_tready[0]),
    .im1_tdata     (im_tdata[1]),
    .im1_tvalid    (im_tvalid[1]),
    .im1_tlast     (im_tlast[1]),
    .im1_tuser     (im_tuser[1]),
    .im1_tready    (im_tready[1]),
    .im2_tdata     (im_tdata[2]),
    .im2_tvalid    (im_tvalid[2]),
    .im2_tlast     (im_tlast[2]),
    .im2_tuser     (im_tuser[2]),
    .im2_tready    (im_tready[2]),
    .im3_tdata     (im_tdata[3]),
    .im3_tvalid    (im_tvalid[3]),
    .im3_tlast     (im_tlast[3]),
    .im3_tuser     (im_tuser[3]),
    .im3_tready    (im_tready[3])
  );

  // ----------------------------------------------------------------------------
  // Run control, random numbers and error reporting
  // ----------------------------------------------------------------------------

  string       test_name = "workload";
  string       test_names [$];
  real         period_ns = 0.938;
  real         ring_period_ns = 10.0;
  real         ring_phase_ns = 3.17;
  int unsigned seed = 1;
  logic [31:0] rng_state = 32'h2545_F491;
  int          errors = 0;
  int          error_limit = ERROR_LIMIT;
  longint      cycle = 0;
  longint      ring_cycle = 0;

  // ----------------------------------------------------------------------------
  // Reset windows
  // ----------------------------------------------------------------------------

  // Cycle numbers at the negative edge where each reset pin changed. The pin
  // reaches the internal reset four cycles later, so outputs are checked low
  // from the sixth edge after assertion to the fourth edge after release.
  longint core_low_at = 0;
  longint core_high_at = -100;
  longint ring_low_at = 0;
  longint ring_high_at = -100;
  bit     core_quiet_reported = 0;
  bit     ring_quiet_reported = 0;

  // ----------------------------------------------------------------------------
  // Reference state
  // ----------------------------------------------------------------------------

  // knot store
  knot_t       knot_store [256];
  logic [31:0] knot_newest = 0;
  int          knot_count = 0;
  logic [31:0] knot_base = 0;
  int          k_shift = 20;
  logic [3:0]  flags = 0;
  logic [3:0]  flags_unknown = 0;
  int          discarded_knots = 0;
  int          knot_beat_index = 0;
  bit          knot_discarding = 0;
  logic [63:0] knot_beats [3];

  // reference poses
  pose_t       ref_pose [4][2];
  pose_t       ref_stage;
  bit          commit_held = 0;

  // partitions, with n' kept beside each header
  logic [96:0]    ing_queue [4][$];
  bit             ing_in_group [4];
  bit             ing_parity [4];
  bit             grp_live [4];
  pose_t          grp_pose [4];
  bit             last_frame [4];
  int             discarded_beats [4];
  int             dropped_points [4];
  int             frames_expected [4];
  int             frames_done [4];
  rip_image_model image [4];
  logic [63:0]    exp_words [4][$];

  // headers taken while the store was empty, the last in ing_queue, which
  // the next knot places
  int             unplaced_headers [4];

  // a frame whose outcome has two allowed forms
  bit             race_armed [4];
  pose_t          race_pose_a [4];
  pose_t          race_pose_b [4];
  bit             race_alt_valid [4];
  pose_t          race_alt_pose [4];
  rip_image_model race_image [4];
  bit             frame_has_alt [4][$];
  logic [63:0]    alt_words [4][$];
  int             race_alt_taken = 0;
  int             race_main_taken = 0;

  // the header whose request the stimulus holds back past a given knot
  bit             late_armed [4];
  logic [31:0]    late_stamp [4];
  logic [31:0]    late_knot [4];

  // partition configuration
  logic [15:0] cfg_az_origin [4];
  logic [15:0] cfg_el_origin [4];
  logic [3:0]  cfg_az_shift [4];
  logic [3:0]  cfg_el_shift [4];
  bit          enable_allowed [4];

  // ----------------------------------------------------------------------------
  // Point streams
  // ----------------------------------------------------------------------------

  logic [64:0] pt_queue [4][$];
  bit   [3:0]  pt_fired = 0;
  bit   [3:0]  pt_go = 0;
  int          pt_gap_pct [4];
  int          pt_accepted [4];

  // throughput window of the workload
  bit          rate_window [4];
  longint      rate_first [4];
  longint      rate_last [4];
  int          rate_beats [4];
  int          ready_low_cycles [4];
  bit          no_stall_check [4];
  longint      stall_origin = 0;
  longint      header_cycle [4];

  // ----------------------------------------------------------------------------
  // Knot stream
  // ----------------------------------------------------------------------------

  logic [64:0] kn_queue [$];
  bit          kn_fired = 0;
  int          kn_gap_pct = 0;
  int          kn_accepted = 0;
  longint      kn_first_after_reset = -1;
  longint      kn_last_beat_cycle = -1;

  // knots stored lately, each with NEWEST before it
  longint      knot_stored_at [$];
  logic [31:0] knot_newest_before [$];

  // ----------------------------------------------------------------------------
  // Image streams
  // ----------------------------------------------------------------------------

  int          im_ready_pct [4];
  int          read_index [4];
  bit          im_hold [4];
  logic [65:0] im_hold_value [4];
  bit          frame_alt [4];
  int          frame_main_errors [4];
  int          frame_alt_errors [4];

  // A labelled frame is compared whole and reported once, under its label.
  string       frame_labels [4][$];
  string       frame_label [4];
  string       frame_first_miss [4];

  // ----------------------------------------------------------------------------
  // Ring host
  // ----------------------------------------------------------------------------

  logic [15:0] rx_header [$];
  logic [15:0] rx_data [$];
  bit          rx_pending = 0;
  logic [15:0] rx_hold = 0;
  logic [15:0] tx_header [8];
  logic [15:0] tx_data [8];
  real         tx_time [8];
  logic [15:0] got_header [8];
  logic [15:0] got_data [8];
  int          got_frames = 0;
  bit          read_since_ring_reset [5];
  int          ring_retries = 0;

  // reads one register from each of several different nodes, frames back to back
  int          batch_size = 0;
  int          batch_node [5];
  logic [7:0]  batch_addr [5];
  logic [15:0] batch_value [5];

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // trajectory of the knots
  real    traj_yaw_rate = 0.0;
  real    traj_tilt = 0.0;
  real    traj_move = 0.0;
  longint traj_origin = 0;

  // group under construction
  logic [63:0] group_points [$];

  // next firing-order point, and the words taken in the current bank test frame
  int          firing_index [4];
  bit          word_used [4][64][32];

  // pose of the groups that aimed points are meant for
  pose_t       aim_pose;

  // ----------------------------------------------------------------------------
  // Bench procedures
  // ----------------------------------------------------------------------------

  // Procedures sit in one object so that simulators which inline tasks at
  // every call site keep a single copy of each.
  class bench_procedures;

    // ------------------------------------------------------------------------
    // Run control, random numbers and error reporting
    // ------------------------------------------------------------------------

    function automatic logic [31:0] rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 17);
      rng_state = rng_state ^ (rng_state << 5);
      return rng_state;
    endfunction

    function automatic int rand_range(input int low, input int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function automatic real rand_real(input real low, input real high);
      return low + (high - low) * (real'(rand32()) / 4294967296.0);
    endfunction

    function automatic void fail(input string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
      if (errors == error_limit)
        $display("ERROR further errors are counted but not printed");
    endfunction

    // ------------------------------------------------------------------------
    // Reset windows
    // ------------------------------------------------------------------------

    function automatic bit core_quiet();
      return cycle >= core_low_at + 6 && (!rst_n || cycle <= core_high_at + 4);
    endfunction

    function automatic bit core_window();
      return !rst_n || cycle <= core_high_at + 4;
    endfunction

    function automatic bit ring_quiet();
      return ring_cycle >= ring_low_at + 6 && (!ring_rst_n || ring_cycle <= ring_high_at + 4);
    endfunction

    function automatic bit ring_window();
      return !ring_rst_n || ring_cycle <= ring_high_at + 4;
    endfunction

    // ------------------------------------------------------------------------
    // Reference state
    // ------------------------------------------------------------------------

    function automatic pose_t identity_pose();
      pose_t pose = '0;
      pose[16*0 +: 16] = 16'h4000;
      pose[16*4 +: 16] = 16'h4000;
      pose[16*8 +: 16] = 16'h4000;
      return pose;
    endfunction

    function automatic int sat_count(input int value);
      return (value > 65535) ? 65535 : value;
    endfunction

    function automatic void model_core_reset();
      knot_newest = 0;
      knot_count = 0;
      knot_base = 0;
      k_shift = 20;
      flags = 0;
      flags_unknown = 0;
      discarded_knots = 0;
      knot_beat_index = 0;
      knot_discarding = 0;
      knot_stored_at.delete();
      knot_newest_before.delete();
      ref_stage = identity_pose();
      commit_held = 0;
      for (int s = 0; s < 4; s++) begin
        ref_pose[s][0] = identity_pose();
        ref_pose[s][1] = identity_pose();
        ing_queue[s].delete();
        unplaced_headers[s] = 0;
        exp_words[s].delete();
        frame_labels[s].delete();
        frame_has_alt[s].delete();
        alt_words[s].delete();
        ing_in_group[s] = 0;
        ing_parity[s] = 0;
        grp_live[s] = 0;
        grp_pose[s] = identity_pose();
        last_frame[s] = 0;
        late_armed[s] = 0;
        discarded_beats[s] = 0;
        dropped_points[s] = 0;
        frames_expected[s] = 0;
        frames_done[s] = 0;
        image[s] = new();
        race_armed[s] = 0;
        race_alt_valid[s] = 0;
        cfg_az_origin[s] = 0;
        cfg_el_origin[s] = 0;
        cfg_az_shift[s] = 0;
        cfg_el_shift[s] = 0;
        enable_allowed[s] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Knot ingress and request model
    // ------------------------------------------------------------------------

    function automatic void knot_discard();
      discarded_knots = sat_count(discarded_knots + 1);
      flags = flags | FLAG_KNOT_DISCARDED;
    endfunction

    function automatic void knot_check_segment();
      logic [31:0] expected = (knot_count == 0) ? knot_base : knot_newest + 1;
      logic [15:0] diff = knot_beats[1][63:48] - expected[15:0];
      logic [31:0] segment = expected + 32'(diff);
      if (diff >= 16'h8000) begin
        knot_discard();
        return;
      end
      knot_store[segment[7:0]] = '{quat: knot_beats[0], delta: knot_beats[1], pos: knot_beats[2]};
      knot_stored_at.push_back(cycle);

      // The first knot of an empty store places every header taken before
      // it, so a header taken just before that knot is placed the same way.
      if (knot_count == 0) begin
        knot_newest_before.push_back(segment);
        for (int s = 0; s < 4; s++) place_unplaced(s, segment);
      end else begin
        knot_newest_before.push_back(knot_newest);
      end
      for (int s = 0; s < 4; s++) if (segment == late_knot[s]) late_armed[s] = 0;
      knot_newest = segment;
      if (diff != 0) begin
        knot_count = 1;
        flags = flags | FLAG_KNOT_GAP;
      end else if (knot_count < 256) begin
        knot_count++;
      end
    endfunction

    function automatic void knot_beat(input logic [64:0] beat);
      if (knot_discarding) begin
        if (beat[64]) knot_discarding = 0;
        return;
      end
      knot_beats[knot_beat_index] = beat[63:0];
      if (knot_beat_index < 2) begin
        if (beat[64]) begin
          knot_discard();
          knot_beat_index = 0;
        end else begin
          knot_beat_index++;
        end
      end else begin
        knot_beat_index = 0;
        if (!beat[64]) begin
          knot_discard();
          knot_discarding = 1;
        end else begin
          knot_check_segment();
        end
      end
      for (int s = 0; s < 4; s++) process_ingress(s);
    endfunction

    function automatic bit request_placed(input int s, input logic [31:0] t, input logic [31:0] placed,
                                          input bit parity, input logic [31:0] newest, input int count,
                                          output pose_t pose, output bit clamp_old);
      bit          wait_knots;
      logic [31:0] segment;
      logic [15:0] u;
      knot_t       knots [4];
      model_span(t, k_shift, placed, newest, count, wait_knots, segment, u, clamp_old);
      if (wait_knots) return 0;
      for (int k = 0; k < 4; k++) knots[k] = knot_store[8'(segment - 1 + k)];
      pose = model_pose(knots, u, ref_pose[s][parity]);
      return 1;
    endfunction

    // a request placed from the same store as it is checked against
    function automatic bit request_pose(input int s, input logic [31:0] t, input bit parity,
                                        input logic [31:0] newest, input int count,
                                        output pose_t pose, output bit clamp_old);
      return request_placed(s, t, model_place(t, k_shift, newest), parity, newest, count, pose, clamp_old);
    endfunction

    // n' from NEWEST in the cycle after the header. A knot whose last beat
    // came up to NEWEST_LAG cycles before may or may not be in it, so the
    // stimulus must not let such a knot move n'. A header taken while the
    // store is empty is placed later, from the NEWEST of its next knot.
    function automatic logic [31:0] place_header(input int s, input logic [31:0] t);
      logic [31:0] placed = model_place(t, k_shift, knot_newest);
      logic [31:0] other;
      if (knot_count == 0) begin
        unplaced_headers[s]++;
        return 32'h0;
      end
      while (knot_stored_at.size() > 0 && knot_stored_at[0] < cycle - NEWEST_LAG) begin
        void'(knot_stored_at.pop_front());
        void'(knot_newest_before.pop_front());
      end
      foreach (knot_stored_at[i]) begin
        other = model_place(t, k_shift, knot_newest_before[i]);
        if (other != placed)
          fail($sformatf("partition %0d: header t %h taken %0d cycles after a knot's last beat, n' %h or %h", s, t,
                         cycle - knot_stored_at[i], other, placed));
      end
      return placed;
    endfunction

    function automatic void place_unplaced(input int s, input logic [31:0] newest);
      for (int i = ing_queue[s].size() - 1; i >= 0 && unplaced_headers[s] > 0; i--) begin
        logic [96:0] beat = ing_queue[s][i];
        if (beat[63] && !beat[64]) begin
          beat[96:65] = model_place(beat[31:0], k_shift, newest);
          ing_queue[s][i] = beat;
          unplaced_headers[s]--;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Partition ingress and image model
    // ------------------------------------------------------------------------

    function automatic void apply_point(input int s, input logic [63:0] beat);
      logic [5:0]  row;
      logic [6:0]  col;
      logic [13:0] rc;
      if (model_point(grp_pose[s], beat, cfg_az_origin[s], cfg_el_origin[s], cfg_az_shift[s], cfg_el_shift[s],
                      row, col, rc)) begin
        image[s].apply(row, col, grp_live[s], rc);
      end else begin
        dropped_points[s] = sat_count(dropped_points[s] + 1);
      end
      if (race_alt_valid[s]) begin
        if (model_point(race_alt_pose[s], beat, cfg_az_origin[s], cfg_el_origin[s], cfg_az_shift[s],
                        cfg_el_shift[s], row, col, rc))
          race_image[s].apply(row, col, grp_live[s], rc);
      end
    endfunction

    function automatic void end_of_frame(input int s);
      for (int w = 0; w < IMAGE_WORDS; w++) exp_words[s].push_back(image[s].readout_word(w));
      image[s].finish_readout();
      frame_has_alt[s].push_back(race_alt_valid[s]);
      if (race_alt_valid[s]) begin
        for (int w = 0; w < IMAGE_WORDS; w++) alt_words[s].push_back(race_image[s].readout_word(w));
        race_alt_valid[s] = 0;
      end
      frames_expected[s]++;
      ing_parity[s] = !ing_parity[s];
    endfunction

    function automatic void start_group(input int s, input logic [63:0] header, input pose_t pose);
      grp_pose[s] = pose;
      grp_live[s] = header[32];
      ing_in_group[s] = 1;
      last_frame[s] = ing_parity[s];
    endfunction

    // A header is placed when it is taken and checked after the knots taken
    // up to the same cycle, which are stored before its request can issue.
    function automatic void process_ingress(input int s);
      while (ing_queue[s].size() > 0) begin
        logic [96:0] beat = ing_queue[s][0];
        if (!ing_in_group[s]) begin
          if (!beat[63]) begin
            discarded_beats[s] = sat_count(discarded_beats[s] + 1);
          end else if (beat[64]) begin
            if (beat[33]) end_of_frame(s);
          end else begin
            pose_t pose;
            bit    clamp_old;
            if (late_armed[s] && beat[31:0] == late_stamp[s]) break;
            if (!request_placed(s, beat[31:0], beat[96:65], ing_parity[s], knot_newest, knot_count, pose,
                                clamp_old)) break;
            if (clamp_old) flags = flags | FLAG_CLAMP_OLD;
            start_group(s, beat[63:0], pose);
            if (race_armed[s]) begin
              race_armed[s] = 0;
              if (pose != race_pose_a[s] && pose != race_pose_b[s])
                fail($sformatf("partition %0d: race group resolved to neither expected pose", s));
              race_alt_valid[s] = (race_pose_a[s] != race_pose_b[s]);
              race_alt_pose[s] = (pose == race_pose_a[s]) ? race_pose_b[s] : race_pose_a[s];
              race_image[s] = new();
              if (image[s].image_parity) race_image[s].finish_readout();
            end
          end
        end else begin
          apply_point(s, beat[63:0]);
          if (beat[64]) ing_in_group[s] = 0;
        end
        void'(ing_queue[s].pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Point streams
    // ------------------------------------------------------------------------

    task automatic monitor_point_stream(input int s);
      if (pt_tvalid[s] && pt_ready_seen[s] === 1'b1) begin
        pt_fired[s] = 1;
        pt_accepted[s]++;
        if (pt_tdata[s][63]) header_cycle[s] = cycle;
        if (!core_window()) begin
          if (!enable_allowed[s]) fail($sformatf("partition %0d accepted a beat while disabled", s));
          if (rate_window[s] && rate_last[s] < 0) begin
            rate_beats[s]++;
            if (pt_tlast[s] && pt_tdata[s][63] && pt_tdata[s][33]) rate_last[s] = cycle;
          end
          if (pt_tdata[s][63] && !pt_tlast[s])
            ing_queue[s].push_back({place_header(s, pt_tdata[s][31:0]), pt_tlast[s], pt_tdata[s]});
          else
            ing_queue[s].push_back({32'h0, pt_tlast[s], pt_tdata[s]});
        end
      end else if (pt_tvalid[s]) begin
        if (rate_window[s] && rate_last[s] < 0) ready_low_cycles[s]++;
        if (no_stall_check[s] && !core_window())
          fail($sformatf("partition %0d held pt_tready low with a full-rate stream, %0d cycles after the first headers",
                         s, cycle - stall_origin));
      end
    endtask

    // ------------------------------------------------------------------------
    // Knot stream
    // ------------------------------------------------------------------------

    task automatic monitor_knot_stream();
      if (kn_tvalid && kn_ready_seen === 1'b1) begin
        kn_fired = 1;
        kn_accepted++;
        if (kn_tlast) kn_last_beat_cycle = cycle;
        if (!core_window()) begin
          if (kn_first_after_reset < 0) kn_first_after_reset = cycle;
          knot_beat({kn_tlast, kn_tdata});
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Image streams
    // ------------------------------------------------------------------------

    function automatic string cells_text(input logic [63:0] word);
      return $sformatf("%04h %04h %04h %04h", word[15:0], word[31:16], word[47:32], word[63:48]);
    endfunction

    task automatic check_image_word(input int s);
      int          w = read_index[s];
      logic [63:0] data = im_data_seen[s];
      logic        user = im_user_seen[s];
      logic        last = im_last_seen[s];
      logic [63:0] expected;
      if (exp_words[s].size() == 0) begin
        fail($sformatf("partition %0d sent image word %0d with no frame due", s, w));
        return;
      end
      if (w == 0) begin
        frame_alt[s] = frame_has_alt[s].pop_front();
        frame_label[s] = (frame_labels[s].size() > 0) ? frame_labels[s].pop_front() : "";
        frame_main_errors[s] = 0;
        frame_alt_errors[s] = 0;
      end
      expected = exp_words[s].pop_front();
      if (user !== (w == 0))
        fail($sformatf("partition %0d im_tuser %b on word %0d", s, user, w));
      if (last !== (w == IMAGE_WORDS - 1))
        fail($sformatf("partition %0d im_tlast %b on word %0d", s, last, w));
      if (frame_alt[s]) begin
        logic [63:0] other = alt_words[s].pop_front();
        if (data !== expected) frame_main_errors[s]++;
        if (data !== other) frame_alt_errors[s]++;
      end else if (data !== expected && frame_label[s] != "") begin
        if (frame_main_errors[s] == 0)
          frame_first_miss[s] = $sformatf("word %0d got %s expected %s", w, cells_text(data), cells_text(expected));
        frame_main_errors[s]++;
      end else if (data !== expected) begin
        fail($sformatf("partition %0d frame %0d word %0d (row %0d, word column %0d): got %s expected %s",
                       s, frames_done[s], w, w / 32, w % 32, cells_text(data), cells_text(expected)));
      end
      if (w == IMAGE_WORDS - 1) begin
        if (!frame_alt[s] && frame_label[s] != "" && frame_main_errors[s] != 0)
          fail($sformatf("partition %0d frame %0d (%s): %0d words differ, first %s", s, frames_done[s],
                         frame_label[s], frame_main_errors[s], frame_first_miss[s]));
        if (frame_alt[s]) begin
          if (frame_main_errors[s] != 0 && frame_alt_errors[s] != 0)
            fail($sformatf("partition %0d frame %0d matches neither allowed image (%0d and %0d words differ)",
                           s, frames_done[s], frame_main_errors[s], frame_alt_errors[s]));
          else if (frame_main_errors[s] == 0)
            race_main_taken++;
          else
            race_alt_taken++;
        end
        frames_done[s]++;
        read_index[s] = 0;
      end else begin
        read_index[s] = w + 1;
      end
    endtask

    task automatic monitor_image_stream(input int s);
      logic [65:0] beat = {im_user_seen[s], im_last_seen[s], im_data_seen[s]};
      logic        valid = im_valid_seen[s];
      if (core_window()) begin
        im_hold[s] = 0;
        read_index[s] = 0;
        return;
      end
      if (im_hold[s] && (valid !== 1'b1 || beat !== im_hold_value[s]))
        fail($sformatf("partition %0d image beat changed before it was accepted", s));
      im_hold[s] = 0;
      if (valid === 1'b1) begin
        if (im_tready[s]) begin
          check_image_word(s);
        end else begin
          im_hold[s] = 1;
          im_hold_value[s] = beat;
        end
      end else if (valid !== 1'b0 && cycle > core_low_at + 6) begin
        fail($sformatf("partition %0d im_tvalid is unknown", s));
      end
    endtask

    // ------------------------------------------------------------------------
    // Ring host
    // ------------------------------------------------------------------------

    function automatic int node_of(input int s);
      return (s < 2) ? s : s + 1;
    endfunction

    function automatic logic [15:0] ring_header(input logic [1:0] cmd, input int node, input logic [7:0] addr);
      return {cmd, ST_OPEN, 4'(node), addr};
    endfunction

    // Sends n frames back to back and collects what returns.
    task automatic ring_exchange(input int n);
      ring_send(n);
      ring_collect(n);
    endtask

    task automatic ring_send(input int n);
      rx_header.delete();
      rx_data.delete();
      for (int i = 0; i < n; i++) begin
        @(posedge ring_clk);
        ring_tx_sof = 1;
        ring_tx_data = tx_header[i];
        tx_time[i] = $realtime + ring_period_ns;
        @(posedge ring_clk);
        ring_tx_sof = 0;
        ring_tx_data = tx_data[i];
      end
      @(posedge ring_clk);
      ring_tx_data = 0;
    endtask

    task automatic ring_collect(input int n);
      for (int waited = 0; waited < RING_TIMEOUT && rx_header.size() < n; waited++) @(posedge ring_clk);
      got_frames = rx_header.size();
      for (int i = 0; i < got_frames && i < 8; i++) begin
        got_header[i] = rx_header[i];
        got_data[i] = rx_data[i];
        if (i < n) begin
          if (got_header[i][15:14] != tx_header[i][15:14] || got_header[i][7:0] != tx_header[i][7:0]
              || got_header[i][11:8] != 4'(tx_header[i][11:8] - 5))
            fail($sformatf("ring frame %h returned with header %h", tx_header[i], got_header[i]));
          if (!(got_header[i][15:14] == CMD_FETCH && got_header[i][13:12] == ST_DONE) && got_data[i] != tx_data[i])
            fail($sformatf("ring frame %h changed its data beat from %h to %h", tx_header[i], tx_data[i], got_data[i]));
        end
      end
      if (got_frames > n) fail($sformatf("ring returned %0d frames for %0d sent", got_frames, n));
    endtask

    task automatic ring_probe(input logic [1:0] cmd, input int node, input logic [7:0] addr, input logic [15:0] data,
                              output logic [1:0] status, output logic [15:0] rdata, output bit lost);
      tx_header[0] = ring_header(cmd, node, addr);
      tx_data[0] = data;
      ring_exchange(1);
      lost = (got_frames == 0);
      status = lost ? ST_OPEN : got_header[0][13:12];
      rdata = lost ? 16'h0 : got_data[0];
      if (!lost && cmd == CMD_READ && status == ST_DONE) read_since_ring_reset[node] = 1;
    endtask

    task automatic ring_write(input int node, input logic [7:0] addr, input logic [15:0] data);
      logic [1:0]  status;
      logic [15:0] rdata;
      bit          lost;
      for (int tries = 0; tries <= RETRY_LIMIT; tries++) begin
        ring_probe(CMD_WRITE, node, addr, data, status, rdata, lost);
        if (lost) begin
          fail($sformatf("ring write to node %0d address %h was lost", node, addr));
          return;
        end
        if (status == ST_DONE) return;
        if (status != ST_RETRY) begin
          fail($sformatf("ring write to node %0d address %h returned status %0d", node, addr, status));
          return;
        end
        ring_retries++;
      end
      fail($sformatf("ring write to node %0d address %h still retried after %0d frames", node, addr, RETRY_LIMIT));
    endtask

    task automatic ring_read(input int node, input logic [7:0] addr, output logic [15:0] value);
      logic [1:0]  status;
      logic [15:0] rdata;
      bit          lost;
      bit          accepted = 0;
      value = 16'hDEAD;
      for (int tries = 0; tries <= RETRY_LIMIT && !accepted; tries++) begin
        ring_probe(CMD_READ, node, addr, 16'h0, status, rdata, lost);
        if (lost || (status != ST_DONE && status != ST_RETRY)) begin
          fail($sformatf("ring read of node %0d address %h returned status %0d lost %b", node, addr, status, lost));
          return;
        end
        accepted = (status == ST_DONE);
        if (!accepted) ring_retries++;
      end
      if (!accepted) begin
        fail($sformatf("ring read of node %0d address %h still retried after %0d frames", node, addr, RETRY_LIMIT));
        return;
      end
      for (int tries = 0; tries <= RETRY_LIMIT; tries++) begin
        ring_probe(CMD_FETCH, node, addr, 16'h0, status, rdata, lost);
        if (lost || (status != ST_DONE && status != ST_RETRY)) begin
          fail($sformatf("ring fetch of node %0d address %h returned status %0d lost %b", node, addr, status, lost));
          return;
        end
        if (status == ST_DONE) begin
          value = rdata;
          return;
        end
        ring_retries++;
      end
      fail($sformatf("ring fetch of node %0d address %h still retried after %0d frames", node, addr, RETRY_LIMIT));
    endtask

    task automatic ring_read_batch();
      bit accepted [5];
      bit fetched [5];
      int slot [8];
      int n;
      for (int i = 0; i < batch_size; i++) begin
        accepted[i] = 0;
        fetched[i] = 0;
        batch_value[i] = 16'hDEAD;
      end
      for (int round = 0; round <= RETRY_LIMIT; round++) begin
        n = 0;
        for (int i = 0; i < batch_size; i++) begin
          if (!fetched[i]) begin
            tx_header[n] = ring_header(accepted[i] ? CMD_FETCH : CMD_READ, batch_node[i], batch_addr[i]);
            tx_data[n] = 0;
            slot[n] = i;
            n++;
          end
        end
        if (n == 0) return;
        ring_exchange(n);
        if (got_frames != n) begin
          fail($sformatf("ring batch read lost frames (%0d of %0d returned)", got_frames, n));
          return;
        end
        for (int j = 0; j < n; j++) begin
          int i = slot[j];
          logic [1:0] status = got_header[j][13:12];
          if (status == ST_DONE) begin
            if (accepted[i]) begin
              fetched[i] = 1;
              batch_value[i] = got_data[j];
            end else begin
              accepted[i] = 1;
              read_since_ring_reset[batch_node[i]] = 1;
            end
          end else if (status == ST_RETRY) begin
            ring_retries++;
          end else begin
            fail($sformatf("ring batch frame %h returned status %0d", tx_header[j], status));
            return;
          end
        end
      end
      fail("ring batch read still retried at the limit");
    endtask

    // register access with the reference state kept in step
    task automatic part_write(input int s, input logic [7:0] addr, input logic [15:0] data);
      if (addr == P_CTRL && data[0]) enable_allowed[s] = 1;
      ring_write(node_of(s), addr, data);
      case (addr)
        P_CTRL: enable_allowed[s] = data[0];
        P_AZ_ORIGIN: cfg_az_origin[s] = data;
        P_EL_ORIGIN: cfg_el_origin[s] = data;
        P_BIN_SHIFT: begin
          cfg_az_shift[s] = data[3:0];
          cfg_el_shift[s] = data[7:4];
        end
        default: ;
      endcase
    endtask

    task automatic top_write(input logic [7:0] addr, input logic [15:0] data);
      ring_write(TOP_NODE, addr, data);
      if (addr == T_CTRL) k_shift = int'(data[4:0]);
      if (addr == T_KNOT_BASE_LO) knot_base[15:0] = data;
      if (addr == T_KNOT_BASE_HI) begin
        knot_base[31:16] = data;
        knot_count = 0;
      end
      if (addr == T_FLAGS) flags = flags & ~data[3:0];
      if (addr >= T_REF_STAGE && addr < T_REF_STAGE + 12) ref_stage[16*int'(addr - T_REF_STAGE) +: 16] = data;
      if (addr == T_REF_COMMIT && !commit_held) ref_pose[data[1:0]][data[2]] = ref_stage;
    endtask

    task automatic check_register(input int node, input logic [7:0] addr, input logic [15:0] expected,
                                  input logic [15:0] mask, input string name);
      logic [15:0] value;
      ring_read(node, addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("node %0d %s (address %h) reads %h, expected %h", node, name, addr, value & mask,
                       expected & mask));
    endtask

    task automatic stage_pose(input pose_t pose);
      for (int i = 0; i < 12; i++) top_write(T_REF_STAGE + 8'(i), pose[16*i +: 16]);
    endtask

    task automatic commit_pose(input int s, input bit parity);
      top_write(T_REF_COMMIT, {13'h0, parity, 2'(s)});
    endtask

    // Commits one staged pose to every sensor of a parity, with its own translation per sensor.
    task automatic commit_all_sensors(input pose_t pose, input bit parity);
      stage_pose(pose);
      for (int s = 0; s < 4; s++) begin
        top_write(T_REF_STAGE + 8'd9, pose[16*9 +: 16] + 16'(40 * s));
        top_write(T_REF_STAGE + 8'd10, pose[16*10 +: 16] - 16'(25 * s));
        commit_pose(s, parity);
      end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function automatic int core_reset_cycles();
      int ring_bound = int'($ceil(4.0 * ring_period_ns / period_ns)) + 2;
      return (ring_bound > 64) ? ring_bound : 64;
    endfunction

    task automatic assert_core_reset();
      @(posedge clk);
      core_reset_request = 1;
      @(negedge clk);
    endtask

    task automatic release_core_reset();
      @(posedge clk);
      core_reset_request = 0;
      @(negedge clk);
    endtask

    task automatic pulse_core_reset();
      assert_core_reset();
      repeat (core_reset_cycles() - 1) @(negedge clk);
      release_core_reset();
    endtask

    task automatic assert_ring_reset();
      @(posedge ring_clk);
      ring_reset_request = 1;
      @(negedge ring_clk);
    endtask

    task automatic release_ring_reset();
      @(posedge ring_clk);
      ring_reset_request = 0;
      @(negedge ring_clk);
    endtask

    // at least 4 ring_clk and 8 clk cycles
    function automatic int ring_reset_cycles();
      int core_bound = int'($ceil(8.0 * period_ns / ring_period_ns)) + 1;
      return (core_bound > 4) ? core_bound : 4;
    endfunction

    task automatic pulse_ring_reset();
      assert_ring_reset();
      repeat (ring_reset_cycles() - 1) @(negedge ring_clk);
      release_ring_reset();
    endtask

    task automatic wait_cycles(input int n);
      repeat (n) @(negedge clk);
    endtask

    task automatic wait_ring_cycles(input int n);
      repeat (n) @(negedge ring_clk);
    endtask

    task automatic wait_init_done();
      bit done = 0;
      for (int poll = 0; poll < 40 && !done; poll++) begin
        batch_size = 4;
        for (int s = 0; s < 4; s++) begin
          batch_node[s] = node_of(s);
          batch_addr[s] = P_STATUS;
        end
        ring_read_batch();
        done = 1;
        for (int s = 0; s < 4; s++) if (!batch_value[s][2]) done = 0;
      end
      if (!done) fail("init pass did not finish");
    endtask

    // Both resets from the simulator's start state at their minimum length.
    task automatic bring_up();
      fork
        begin
          repeat (core_reset_cycles()) @(negedge clk);
          release_core_reset();
        end
        begin
          repeat (ring_reset_cycles()) @(negedge ring_clk);
          release_ring_reset();
          wait_ring_cycles(5);
        end
      join
      wait_init_done();
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function automatic void quat_mul(input real a [4], input real b [4], output real r [4]);
      r[0] = a[0]*b[0] - a[1]*b[1] - a[2]*b[2] - a[3]*b[3];
      r[1] = a[0]*b[1] + a[1]*b[0] + a[2]*b[3] - a[3]*b[2];
      r[2] = a[0]*b[2] - a[1]*b[3] + a[2]*b[0] + a[3]*b[1];
      r[3] = a[0]*b[3] + a[1]*b[2] - a[2]*b[1] + a[3]*b[0];
    endfunction

    function automatic void attitude(input int i, output real q [4]);
      real yaw = 0.3 + traj_yaw_rate * i;
      real pitch = traj_tilt * $sin(0.7 * i);
      real roll = traj_tilt * $cos(0.45 * i + 0.3);
      real qz [4];
      real qy [4];
      real qx [4];
      real qzy [4];
      qz = '{$cos(yaw / 2.0), 0.0, 0.0, $sin(yaw / 2.0)};
      qy = '{$cos(pitch / 2.0), 0.0, $sin(pitch / 2.0), 0.0};
      qx = '{$cos(roll / 2.0), $sin(roll / 2.0), 0.0, 0.0};
      quat_mul(qz, qy, qzy);
      quat_mul(qzy, qx, q);
      if (q[0] < 0.0) for (int c = 0; c < 4; c++) q[c] = -q[c];
    endfunction

    function automatic logic [15:0] q14(input real value);
      real scaled = value * 16384.0;
      if (scaled > 32767.0) scaled = 32767.0;
      if (scaled < -32768.0) scaled = -32768.0;
      return 16'($rtoi($floor(scaled + 0.5)));
    endfunction

    function automatic logic [15:0] clamp16(input real value);
      if (value > 32767.0) value = 32767.0;
      if (value < -32768.0) value = -32768.0;
      return 16'($rtoi($floor(value + 0.5)));
    endfunction

    function automatic knot_t make_knot(input logic [31:0] segment);
      int  i = int'(longint'(segment) - traj_origin);
      real q [4];
      real previous [4];
      real inverse [4];
      real relative [4];
      real norm;
      real angle;
      logic [31:0] junk;
      knot_t knot;
      attitude(i, q);
      attitude(i - 1, previous);
      inverse = '{previous[0], -previous[1], -previous[2], -previous[3]};
      quat_mul(inverse, q, relative);
      if (relative[0] < 0.0) for (int c = 0; c < 4; c++) relative[c] = -relative[c];
      norm = $sqrt(relative[1]*relative[1] + relative[2]*relative[2] + relative[3]*relative[3]);
      angle = 2.0 * $atan2(norm, relative[0]);
      knot.quat = {q14(q[3]), q14(q[2]), q14(q[1]), q14(q[0])};
      if (norm > 1.0e-12)
        knot.delta = {segment[15:0], q14(angle * relative[3] / norm), q14(angle * relative[2] / norm),
                      q14(angle * relative[1] / norm)};
      else
        knot.delta = {segment[15:0], 48'h0};
      junk = rand32();
      knot.pos = {junk[15:0], clamp16(traj_move * 0.3 * $sin(0.2 * i)), clamp16(traj_move * 0.5 * i),
                  clamp16(traj_move * i)};
      return knot;
    endfunction

    task automatic queue_knot(input logic [31:0] segment);
      knot_t knot = make_knot(segment);
      kn_queue.push_back({1'b0, knot.quat});
      kn_queue.push_back({1'b0, knot.delta});
      kn_queue.push_back({1'b1, knot.pos});
    endtask

    task automatic queue_knots(input logic [31:0] first, input int count);
      for (int i = 0; i < count; i++) queue_knot(first + 32'(i));
    endtask

    task automatic wait_knots_sent(input int limit);
      int waited = 0;
      while ((kn_queue.size() > 0 || kn_tvalid) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (kn_queue.size() > 0 || kn_tvalid) fail("knot stream did not drain");
      wait_cycles(8);
    endtask

    task automatic load_knots(input logic [31:0] base, input int count);
      top_write(T_KNOT_BASE_LO, base[15:0]);
      top_write(T_KNOT_BASE_HI, base[31:16]);
      queue_knots(base, count);
      wait_knots_sent(40 * count + 200);
    endtask

    function automatic logic [63:0] make_header(input logic [31:0] t, input bit live, input bit eof);
      logic [31:0] junk = rand32();
      return {1'b1, junk[28:0], eof, live, t};
    endfunction

    function automatic logic [63:0] make_point(input real azimuth, input real elevation, input real range_m);
      real         r = range_m / 0.004;
      logic [31:0] junk = rand32();
      return {1'b0, junk[14:0], clamp16(r * $sin(elevation)), clamp16(r * $cos(elevation) * $sin(azimuth)),
              clamp16(r * $cos(elevation) * $cos(azimuth))};
    endfunction

    function automatic logic [63:0] make_xyz(input int x, input int y, input int z);
      logic [31:0] junk = rand32();
      return {1'b0, junk[14:0], 16'(z), 16'(y), 16'(x)};
    endfunction

    function automatic logic [63:0] random_point(input real range_low, input real range_high);
      real elevation = $asin(rand_real(-1.0, 1.0));
      return make_point(rand_real(0.0, TWO_PI), elevation, rand_real(range_low, range_high));
    endfunction

    function automatic real angle_of(input logic [15:0] units);
      return real'($signed(units)) * TWO_PI / 65536.0;
    endfunction

    // Point aimed at the centre of a cell of partition s. The target vector is
    // taken back through aim_pose with the transpose of its rotation.
    function automatic logic [63:0] aim_point(input int s, input int row, input int col, input real range_m);
      logic [15:0] az = cfg_az_origin[s] + 16'(col << cfg_az_shift[s]) + 16'((1 << cfg_az_shift[s]) >> 1);
      logic [15:0] el = cfg_el_origin[s] + 16'(row << cfg_el_shift[s]) + 16'((1 << cfg_el_shift[s]) >> 1);
      real         r = range_m / 0.004;
      real         target [3];
      real         sensor [3];
      logic [31:0] junk = rand32();
      logic [63:0] beat;
      logic [5:0]  got_row;
      logic [6:0]  got_col;
      logic [13:0] rc;
      target[0] = r * $cos(angle_of(el)) * $cos(angle_of(az)) - real'(model_lane(aim_pose, 9));
      target[1] = r * $cos(angle_of(el)) * $sin(angle_of(az)) - real'(model_lane(aim_pose, 10));
      target[2] = r * $sin(angle_of(el)) - real'(model_lane(aim_pose, 11));
      for (int c = 0; c < 3; c++) begin
        sensor[c] = 0.0;
        for (int k = 0; k < 3; k++) sensor[c] += real'(model_lane(aim_pose, 3 * k + c)) * target[k] / 16384.0;
      end
      beat = {1'b0, junk[14:0], clamp16(sensor[2]), clamp16(sensor[1]), clamp16(sensor[0])};
      if (!model_point(aim_pose, beat, cfg_az_origin[s], cfg_el_origin[s], cfg_az_shift[s], cfg_el_shift[s],
                       got_row, got_col, rc) || int'(got_row) != row || int'(got_col) != col)
        fail($sformatf("aimed point missed cell (%0d, %0d)", row, col));
      return beat;
    endfunction

    task automatic queue_group(input int s, input logic [31:0] t, input bit live);
      if (group_points.size() == 0) begin
        pt_queue[s].push_back({1'b1, make_header(t, live, 1'b0)});
        return;
      end
      pt_queue[s].push_back({1'b0, make_header(t, live, 1'b0)});
      for (int i = 0; i < group_points.size(); i++)
        pt_queue[s].push_back({i == group_points.size() - 1, group_points[i]});
      group_points.delete();
    endtask

    task automatic queue_eof(input int s);
      pt_queue[s].push_back({1'b1, make_header(rand32(), 1'b0, 1'b1)});
    endtask

    function automatic logic [31:0] stamp(input logic [31:0] segment, input real fraction);
      logic [31:0] u = 32'($rtoi(fraction * real'(longint'(1) << k_shift)));
      return (segment << k_shift) | u;
    endfunction

    function automatic bit all_idle();
      if (kn_queue.size() > 0 || kn_tvalid) return 0;
      for (int s = 0; s < 4; s++)
        if (pt_queue[s].size() > 0 || pt_tvalid[s] || ing_queue[s].size() > 0 || exp_words[s].size() > 0
            || read_index[s] != 0)
          return 0;
      return 1;
    endfunction

    task automatic wait_idle(input int limit);
      int waited = 0;
      while (!all_idle() && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!all_idle()) begin
        for (int s = 0; s < 4; s++)
          if (pt_queue[s].size() > 0 || pt_tvalid[s] || ing_queue[s].size() > 0 || exp_words[s].size() > 0)
            fail($sformatf("partition %0d did not finish: %0d beats to send, %0d waiting for a pose, %0d image words due",
                           s, pt_queue[s].size() + int'(pt_tvalid[s]), ing_queue[s].size(), exp_words[s].size()));
        if (kn_queue.size() > 0) fail("knot stream did not finish");
      end
      wait_cycles(4);
    endtask

    task automatic start_streams();
      @(negedge clk);
      pt_go = 4'hF;
    endtask

    // ------------------------------------------------------------------------
    // Configuration and register checks
    // ------------------------------------------------------------------------

    task automatic configure_partition(input int s, input logic [15:0] az_origin, input logic [15:0] el_origin,
                                       input int az_shift, input int el_shift);
      part_write(s, P_AZ_ORIGIN, az_origin);
      part_write(s, P_EL_ORIGIN, el_origin);
      part_write(s, P_BIN_SHIFT, {8'h0, 4'(el_shift), 4'(az_shift)});
    endtask

    task automatic configure_all(input logic [15:0] el_origin, input int el_shift);
      for (int s = 0; s < 4; s++) configure_partition(s, 16'h0000, el_origin, 9, el_shift);
      for (int s = 0; s < 4; s++) part_write(s, P_CTRL, 16'h0001);
    endtask

    function automatic logic [15:0] expected_status(input int s);
      return {10'h0, 1'b0, 1'b0, 1'b0, 1'b1, image[s].image_parity, ing_parity[s]};
    endfunction

    task automatic check_partition_registers();
      batch_size = 4;
      for (int s = 0; s < 4; s++) begin
        batch_node[s] = node_of(s);
        batch_addr[s] = P_STATUS;
      end
      ring_read_batch();
      for (int s = 0; s < 4; s++)
        if (batch_value[s][5:0] !== expected_status(s)[5:0])
          fail($sformatf("partition %0d STATUS reads %h, expected %h", s, batch_value[s], expected_status(s)));
      for (int s = 0; s < 4; s++) batch_addr[s] = P_DROPPED;
      ring_read_batch();
      for (int s = 0; s < 4; s++)
        if (batch_value[s] !== 16'(dropped_points[s]))
          fail($sformatf("partition %0d DROPPED_POINTS reads %0d, expected %0d", s, batch_value[s], dropped_points[s]));
      for (int s = 0; s < 4; s++) batch_addr[s] = P_DISCARDED;
      ring_read_batch();
      for (int s = 0; s < 4; s++)
        if (batch_value[s] !== 16'(discarded_beats[s]))
          fail($sformatf("partition %0d DISCARDED_BEATS reads %0d, expected %0d", s, batch_value[s],
                         discarded_beats[s]));
      for (int s = 0; s < 4; s++) batch_addr[s] = P_FRAMES;
      ring_read_batch();
      for (int s = 0; s < 4; s++)
        if (batch_value[s] !== 16'(frames_done[s]))
          fail($sformatf("partition %0d FRAMES reads %0d, expected %0d", s, batch_value[s], frames_done[s]));
    endtask

    task automatic check_top_registers();
      logic [15:0] sensor_status = '0;
      for (int s = 0; s < 4; s++) sensor_status[s] = last_frame[s];
      check_register(TOP_NODE, T_FLAGS, {12'h0, flags}, {12'h0, ~flags_unknown}, "FLAGS");
      check_register(TOP_NODE, T_KNOT_COUNT, 16'(knot_count), 16'hFFFF, "KNOT_COUNT");
      if (knot_count > 0) begin
        check_register(TOP_NODE, T_NEWEST_LO, knot_newest[15:0], 16'hFFFF, "NEWEST_LO");
        check_register(TOP_NODE, T_NEWEST_HI, knot_newest[31:16], 16'hFFFF, "NEWEST_HI");
      end
      check_register(TOP_NODE, T_DISCARDED, 16'(discarded_knots), 16'hFFFF, "DISCARDED_KNOTS");
      check_register(TOP_NODE, T_SENSOR_STATUS, sensor_status, 16'h0FFF, "SENSOR_STATUS");
    endtask

    task automatic final_checks();
      wait_idle(200000);
      check_partition_registers();
      check_top_registers();
    endtask

    function automatic void clear_statistics();
      for (int s = 0; s < 4; s++) begin
        rate_window[s] = 0;
        rate_first[s] = -1;
        rate_last[s] = -1;
        rate_beats[s] = 0;
        ready_low_cycles[s] = 0;
      end
    endfunction

    task automatic read_stalls(output int total);
      batch_size = 4;
      for (int s = 0; s < 4; s++) begin
        batch_node[s] = node_of(s);
        batch_addr[s] = P_STALLS;
      end
      ring_read_batch();
      total = 0;
      for (int s = 0; s < 4; s++) total += int'(batch_value[s]);
    endtask

    // ------------------------------------------------------------------------
    // Common traffic
    // ------------------------------------------------------------------------

    // Points in firing order: the rows of one azimuth step in turn, so that
    // consecutive points rotate through the banks.
    task automatic firing_points(input int s, input int count, input real yaw_offset);
      for (int i = 0; i < count; i++) begin
        int  step = firing_index[s] / 64;
        int  row = firing_index[s] % 64;
        real azimuth = yaw_offset + TWO_PI * (real'(step % 480) + 0.5) / 480.0;
        logic [15:0] el = cfg_el_origin[s] + 16'(row << cfg_el_shift[s]) + 16'((1 << cfg_el_shift[s]) >> 1);
        group_points.push_back(make_point(azimuth, angle_of(el), rand_real(2.0, 60.0)));
        firing_index[s]++;
      end
    endtask

    task automatic random_points(input int count, input real range_low, input real range_high);
      for (int i = 0; i < count; i++) group_points.push_back(random_point(range_low, range_high));
    endtask

    // Points in the field of view of the standard cell map, with a few outside.
    task automatic view_points(input int count, input real range_low, input real range_high);
      for (int i = 0; i < count; i++)
        group_points.push_back(make_point(rand_real(0.0, TWO_PI), rand_real(-0.52, 0.33),
                                          rand_real(range_low, range_high)));
    endtask

    task automatic standard_setup(input real yaw_rate, input real tilt, input real move);
      traj_yaw_rate = yaw_rate;
      traj_tilt = tilt;
      traj_move = move;
      traj_origin = 0;
      bring_up();
      configure_all(16'hEC00, 7);
      load_knots(0, 40);
    endtask

    // Configuration in the order of the integration notes at K = 20: knot
    // base, reference poses, knots from segment 0, then each partition with
    // its enable last. The identity is the poses' reset value and is not
    // written again.
    task automatic normal_setup(input int knots, input pose_t reference);
      traj_origin = 0;
      bring_up();
      top_write(T_KNOT_BASE_LO, 16'h0000);
      top_write(T_KNOT_BASE_HI, 16'h0000);
      if (reference != identity_pose()) commit_all_sensors(reference, 1'b0);
      queue_knots(0, knots);
      wait_knots_sent(40 * knots + 200);
      for (int s = 0; s < 4; s++) begin
        configure_partition(s, 16'h0000, 16'hEC00, 9, 7);
        part_write(s, P_CTRL, 16'h0001);
      end
    endtask

    // Returns a quarter cycle after the rising edge that starts cycle target,
    // or after the next one if that has passed. A beat queued then is offered
    // at the falling edge and taken at the rising edge of cycle target + 1.
    task automatic wait_for_cycle(input longint target);
      do begin
        @(posedge clk);
        #(period_ns / 4.0);
      end while (cycle < target);
    endtask

    function automatic bit streams_sent();
      for (int s = 0; s < 4; s++)
        if (pt_queue[s].size() > 0 || pt_tvalid[s]) return 0;
      return 1;
    endfunction

    // Every frame that the model has closed is read out, and any group left
    // in the model waits for a knot.
    function automatic bit streams_settled();
      if (!streams_sent()) return 0;
      for (int s = 0; s < 4; s++)
        if (exp_words[s].size() > 0 || read_index[s] != 0) return 0;
      return 1;
    endfunction

    task automatic wait_settled(input int limit, input string what);
      for (int waited = 0; waited < limit && !streams_settled(); waited++) @(negedge clk);
      if (!streams_settled()) fail($sformatf("streams did not settle %s", what));
      wait_cycles(20);
    endtask

    // ------------------------------------------------------------------------
    // Test: sustained workload
    // ------------------------------------------------------------------------

    // The knot stream keeps pace with the timestamps: they advance one knot
    // interval per round of groups, and one knot arrives in each round. Its
    // last beat lands 22 to 24, 44 to 46 or 68 to 70 cycles after the round's
    // headers, around the issues for the second, third and fourth partition.
    task automatic test_workload();
      int     groups = 6;
      int     phases [6] = '{68, 22, 44, 70, 24, 46};
      longint first_headers;
      real    rate;
      real    lowest = 1.0e9;
      int     stalls;
      traj_yaw_rate = 0.01;
      traj_tilt = 0.0;
      traj_move = 0.0;
      normal_setup(10, identity_pose());
      clear_statistics();
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < groups; g++) begin
          firing_points(s, GROUP_POINTS, 0.05 * s);
          queue_group(s, stamp(32'(5 + g), 0.25 * s), 1'b1);
        end
        queue_eof(s);
        rate_window[s] = 1;
      end
      wait_for_cycle(cycle + 1);
      first_headers = cycle + 1;
      pt_go = 4'hF;
      for (int g = 0; g < groups; g++) begin
        wait_for_cycle(first_headers + (GROUP_POINTS + 1) * g + phases[g] - 3);
        queue_knot(32'(10 + g));
      end
      wait_idle(100000);
      for (int s = 0; s < 4; s++) begin
        if (rate_first[s] < 0 || rate_last[s] < 0) begin
          fail($sformatf("partition %0d throughput window did not close", s));
          continue;
        end
        rate = real'(rate_beats[s]) / real'(rate_last[s] - rate_first[s] + 1);
        $display("partition %0d: %0d beats in %0d cycles, pt_tready low in %0d of them", s, rate_beats[s],
                 rate_last[s] - rate_first[s] + 1, ready_low_cycles[s]);
        if (ready_low_cycles[s] != 0)
          fail($sformatf("partition %0d refused beats in %0d cycles of the sustained workload", s,
                         ready_low_cycles[s]));
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE point_rate %0.3f", lowest);
      read_stalls(stalls);
      if (stalls != 0) fail($sformatf("firing order stalled the image update for %0d cycles", stalls));
      final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Test: frames and reference poses
    // ------------------------------------------------------------------------

    function automatic pose_t make_ref(input real yaw, input real pitch, input real roll,
                                       input real x_m, input real y_m, input real z_m);
      real   cy = $cos(yaw);
      real   sy = $sin(yaw);
      real   cp = $cos(pitch);
      real   sp = $sin(pitch);
      real   cr = $cos(roll);
      real   sr = $sin(roll);
      real   m [9];
      pose_t pose;
      m = '{cy*cp, cy*sp*sr - sy*cr, cy*sp*cr + sy*sr,
            sy*cp, sy*sp*sr + cy*cr, sy*sp*cr - cy*sr,
            -sp,   cp*sr,            cp*cr};
      for (int i = 0; i < 9; i++) pose[16*i +: 16] = q14(m[i]);
      pose[16*9 +: 16] = clamp16(x_m / 0.004);
      pose[16*10 +: 16] = clamp16(y_m / 0.004);
      pose[16*11 +: 16] = clamp16(z_m / 0.004);
      return pose;
    endfunction

    task automatic frame_groups(input int s, input int frame);
      for (int g = 0; g < 3; g++) begin
        view_points(40, 1.0, 80.0);
        queue_group(s, stamp(32'(6 + 3 * frame + g), rand_real(0.0, 0.99)), g[0]);
      end
      for (int g = 0; g < 8; g++) begin
        view_points(rand_range(1, 10), 1.0, 80.0);
        queue_group(s, stamp(32'(8 + 3 * frame), rand_real(0.0, 0.99)), 1'b1);
      end
    endtask

    task automatic wait_frames(input int count, input int limit);
      int waited = 0;
      bit done = 0;
      while (!done && waited < limit) begin
        done = 1;
        for (int s = 0; s < 4; s++) if (frames_done[s] < count) done = 0;
        if (!done) begin
          @(negedge clk);
          waited++;
        end
      end
      if (!done) fail($sformatf("frame %0d was not read out in time", count));
    endtask

    task automatic check_ingress_parity(input bit expected);
      batch_size = 4;
      for (int s = 0; s < 4; s++) begin
        batch_node[s] = node_of(s);
        batch_addr[s] = P_STATUS;
      end
      ring_read_batch();
      for (int s = 0; s < 4; s++)
        if (batch_value[s][0] !== expected)
          fail($sformatf("partition %0d ingress parity reads %b, expected %b", s, batch_value[s][0], expected));
    endtask

    task automatic test_frames();
      standard_setup(0.02, 0.03, 12.0);
      commit_all_sensors(make_ref(0.05, 0.01, -0.02, 0.3, -0.2, 0.1), 1'b0);
      commit_all_sensors(make_ref(-0.04, -0.015, 0.01, -0.25, 0.15, -0.05), 1'b1);
      for (int s = 0; s < 4; s++) begin
        im_ready_pct[s] = 60 + 10 * s;
        frame_groups(s, 0);
        queue_eof(s);
        frame_groups(s, 1);
      end
      start_streams();

      // frame 2 uses a new pose of parity 0, written once frame 0 is read out
      wait_frames(1, 60000);
      check_ingress_parity(1'b1);
      commit_all_sensors(make_ref(0.12, 0.02, 0.03, 0.5, 0.4, -0.2), 1'b0);
      for (int s = 0; s < 4; s++) begin
        queue_eof(s);
        frame_groups(s, 2);
      end

      wait_frames(2, 60000);
      check_ingress_parity(1'b0);
      commit_all_sensors(make_ref(-0.1, -0.03, 0.02, -0.6, 0.2, 0.3), 1'b1);
      for (int s = 0; s < 4; s++) begin
        queue_eof(s);
        frame_groups(s, 3);
        queue_eof(s);
      end
      final_checks();
      for (int s = 0; s < 4; s++)
        if (frames_done[s] != 4) fail($sformatf("partition %0d read out %0d frames, expected 4", s, frames_done[s]));
    endtask

    // ------------------------------------------------------------------------
    // Test: knot store, span check and clamp
    // ------------------------------------------------------------------------

    task automatic knot_case_group(input int s, input logic [31:0] segment, input real fraction);
      view_points(12, 1.0, 40.0);
      queue_group(s, stamp(segment, fraction), 1'b1);
    endtask

    task automatic all_eof_and_wait();
      for (int s = 0; s < 4; s++) queue_eof(s);
      wait_idle(60000);
    endtask

    task automatic read_sensor_status(output logic [15:0] value);
      ring_read(TOP_NODE, T_SENSOR_STATUS, value);
    endtask

    // One group whose request meets a knot write; both outcomes are allowed.
    task automatic knot_race(input int s, input int offset);
      pose_t       pose_before;
      pose_t       pose_after;
      bit          clamp_before;
      bit          clamp_after;
      logic [31:0] oldest = knot_newest - 32'(254);
      logic [31:0] t = stamp(oldest + 1, rand_real(0.1, 0.9));
      void'(request_pose(s, t, ing_parity[s], knot_newest, knot_count, pose_before, clamp_before));
      void'(request_pose(s, t, ing_parity[s], knot_newest + 1, knot_count, pose_after, clamp_after));
      race_pose_a[s] = pose_before;
      race_pose_b[s] = pose_after;
      race_armed[s] = 1;
      view_points(16, 1.0, 40.0);
      queue_group(s, t, 1'b0);
      queue_eof(s);
      if (offset < 0) begin
        queue_knot(knot_newest + 1);
        wait_cycles(-offset);
        pt_go[s] = 1;
      end else begin
        pt_go[s] = 1;
        wait_cycles(offset);
        queue_knot(knot_newest + 1);
      end
      wait_idle(20000);
    endtask

    task automatic test_knots();
      logic [15:0] value;
      logic [31:0] newest;

      // segments 4090 onwards with K = 20 cross the 12-bit segment wrap
      traj_yaw_rate = 0.03;
      traj_tilt = 0.02;
      traj_move = 25.0;
      traj_origin = 4090;
      bring_up();
      configure_all(16'hEC00, 7);
      top_write(T_KNOT_BASE_LO, 16'd4090);
      top_write(T_KNOT_BASE_HI, 16'd0);
      queue_knots(4090, 3);
      wait_knots_sent(400);
      check_register(TOP_NODE, T_KNOT_COUNT, 16'd3, 16'hFFFF, "KNOT_COUNT");

      // request before the fourth knot waits
      knot_case_group(0, 4091, 0.4);
      pt_go = 4'hF;
      wait_cycles(300);
      read_sensor_status(value);
      if (!value[4]) fail($sformatf("SENSOR_STATUS %h does not show the waiting request in use", value));
      check_register(node_of(0), P_STATUS, 16'h0020, 16'h0020, "STATUS request outstanding");
      queue_knots(4093, 13);
      wait_knots_sent(2000);

      // span cases, newest 4105
      knot_case_group(0, 4105, 0.3);
      knot_case_group(1, 4108, 0.6);
      knot_case_group(2, 4103, 0.7);
      knot_case_group(3, 4104, 0.2);
      knot_case_group(0, 4090, 0.5);
      knot_case_group(1, 4091, 0.1);
      knot_case_group(2, 4095, 0.999);
      knot_case_group(3, 4096, 0.01);
      knot_case_group(0, 4105 - 2100, 0.5);
      knot_case_group(1, 4089, 0.9);
      all_eof_and_wait();
      check_top_registers();
      top_write(T_FLAGS, 16'h000F);
      check_register(TOP_NODE, T_FLAGS, 16'h0000, 16'h000F, "FLAGS after clear");

      // knots arrive while requests read the store
      kn_gap_pct = 40;
      queue_knots(4106, 35);
      for (int g = 0; g < 8; g++)
        for (int s = 0; s < 4; s++) begin
          view_points(4, 1.0, 40.0);
          queue_group(s, stamp(32'(4094 + rand_range(0, 6)), rand_real(0.0, 0.99)), 1'b1);
        end
      all_eof_and_wait();
      kn_gap_pct = 0;

      // the store fills: 255 usable knots
      queue_knots(4141, 210);
      wait_knots_sent(4000);
      check_register(TOP_NODE, T_KNOT_COUNT, 16'd256, 16'hFFFF, "KNOT_COUNT full");
      knot_case_group(0, 4097, 0.5);
      knot_case_group(1, 4096, 0.5);
      knot_case_group(2, 4095, 0.5);
      knot_case_group(3, 4350, 0.5);
      all_eof_and_wait();
      check_top_registers();
      top_write(T_FLAGS, 16'h000F);

      // a knot write meets a request at the oldest usable segment
      pt_go = 4'h0;
      for (int i = 0; i < 8; i++) knot_race(i % 4, 2 * i - 8);
      pt_go = 4'hF;
      $display("knot race: %0d frames took the state before the knot, %0d the state after", race_main_taken,
               race_alt_taken);
      flags_unknown = FLAG_CLAMP_OLD;
      check_top_registers();
      top_write(T_FLAGS, 16'h000F);
      flags_unknown = 0;

      // malformed, old and repeated knots, then a gap
      newest = knot_newest;
      begin
        knot_t bad = make_knot(newest + 1);
        kn_queue.push_back({1'b1, bad.quat});
        kn_queue.push_back({1'b0, bad.quat});
        kn_queue.push_back({1'b1, bad.delta});
        kn_queue.push_back({1'b0, bad.quat});
        kn_queue.push_back({1'b0, bad.delta});
        kn_queue.push_back({1'b0, bad.pos});
      end
      queue_knot(newest + 1);
      queue_knot(newest + 1);
      queue_knot(newest + 2);
      queue_knot(newest - 3);
      queue_knot(newest + 2);
      wait_knots_sent(400);
      check_top_registers();
      queue_knot(newest + 7);
      wait_knots_sent(200);
      check_register(TOP_NODE, T_KNOT_COUNT, 16'd1, 16'hFFFF, "KNOT_COUNT after a gap");
      knot_case_group(2, newest + 8, 0.5);
      pt_go = 4'hF;
      wait_cycles(200);
      queue_knots(newest + 8, 3);
      all_eof_and_wait();
      check_top_registers();
      if (flags != (FLAG_KNOT_GAP | FLAG_KNOT_DISCARDED)) fail($sformatf("reference flags %b after the gap", flags));
      top_write(T_FLAGS, 16'h0002);
      check_register(TOP_NODE, T_FLAGS, {12'h0, flags}, 16'h000F, "FLAGS after clearing KNOT_GAP");
      top_write(T_FLAGS, 16'h0000);
      check_register(TOP_NODE, T_FLAGS, {12'h0, flags}, 16'h000F, "FLAGS after writing zero");
      top_write(T_FLAGS, 16'h000F);

      // K = 14 across the 16-bit segment wrap, and a timestamp wrap at K = 20
      top_write(T_CTRL, 16'd14);
      traj_origin = 32'h0000_FFF8;
      top_write(T_KNOT_BASE_LO, 16'hFFF8);
      top_write(T_KNOT_BASE_HI, 16'h0000);
      queue_knots(32'h0000_FFF8, 17);
      queue_knot(32'h0000_FFF9);
      wait_knots_sent(2000);
      knot_case_group(0, 32'h0000_FFFE, 0.3);
      knot_case_group(1, 32'h0000_FFFF, 0.8);
      knot_case_group(2, 32'h0001_0000, 0.5);
      knot_case_group(3, 32'h0001_0001, 0.05);
      knot_case_group(0, 32'h0001_0006, 0.95);
      knot_case_group(1, 32'h0001_0008, 0.5);
      all_eof_and_wait();
      check_top_registers();
      top_write(T_FLAGS, 16'h000F);

      top_write(T_CTRL, 16'd20);
      traj_origin = 4090;
      top_write(T_KNOT_BASE_LO, 16'd4090);
      top_write(T_KNOT_BASE_HI, 16'd0);
      queue_knots(4090, 12);
      wait_knots_sent(2000);
      group_points.delete();
      view_points(12, 1.0, 40.0);
      queue_group(0, 32'hFFF0_0000 | (rand32() & 32'h000F_FFFF), 1'b1);
      view_points(12, 1.0, 40.0);
      queue_group(1, 32'h0001_2345, 1'b1);
      view_points(12, 1.0, 40.0);
      queue_group(2, 32'hFFFF_FFFF, 1'b0);
      view_points(12, 1.0, 40.0);
      queue_group(3, 32'h0020_0000, 1'b0);
      all_eof_and_wait();
      final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Test: bank conflicts
    // ------------------------------------------------------------------------

    function automatic void clear_words(input int s);
      for (int r = 0; r < 64; r++)
        for (int k = 0; k < 32; k++) word_used[s][r][k] = 0;
    endfunction

    // An unused word of a bank, searched from a random start.
    function automatic bit find_word(input int s, input int bank, output int row, output int col);
      int start = rand_range(0, 2047);
      for (int i = 0; i < 2048; i++) begin
        int w = (start + i) % 2048;
        int r = w / 32;
        int k = w % 32;
        if ((r + k) % 8 == bank && !word_used[s][r][k]) begin
          word_used[s][r][k] = 1;
          row = r;
          col = 4 * k + rand_range(0, 3);
          return 1;
        end
      end
      return 0;
    endfunction

    function automatic logic [63:0] word_point(input int s, input int row, input int col);
      return aim_point(s, row, (col & ~3) + rand_range(0, 3), rand_real(1.5, 40.0));
    endfunction

    // A point to a random word outside one bank.
    function automatic logic [63:0] other_bank_point(input int s, input int bank);
      int r = rand_range(0, 63);
      int k = (bank + rand_range(1, 7) - r) & 31;
      return aim_point(s, r, 4 * k + rand_range(0, 3), rand_real(1.5, 40.0));
    endfunction

    // Bursts that come back to a word while it waits in the write buffer. Two
    // words of one bank fill both entries, a third word of the bank then
    // stalls, and the repeated word keeps its entry through the drain:
    // A A B, n other points, C, m other points, A (or A B B ... B).
    task automatic buffer_bursts(input int s);
      int rows [3];
      int cols [3];
      for (int burst = 0; burst < 256; burst++) begin
        int bank = burst % 8;
        int n = (burst / 8) % 4;
        int m = (burst / 32) % 4;
        int repeated = (burst / 128) % 2;
        bit ok = 1;
        for (int w = 0; w < 3; w++) ok &= find_word(s, bank, rows[w], cols[w]);
        if (!ok) begin
          if (group_points.size() > 0) queue_group(s, stamp(20, 0.5), 1'b1);
          queue_eof(s);
          clear_words(s);
          for (int w = 0; w < 3; w++) void'(find_word(s, bank, rows[w], cols[w]));
        end
        group_points.push_back(word_point(s, rows[0], cols[0]));
        group_points.push_back(word_point(s, rows[repeated], cols[repeated]));
        group_points.push_back(word_point(s, rows[1], cols[1]));
        for (int i = 0; i < n; i++) group_points.push_back(other_bank_point(s, bank));
        group_points.push_back(word_point(s, rows[2], cols[2]));
        for (int i = 0; i < m; i++) group_points.push_back(other_bank_point(s, bank));
        group_points.push_back(word_point(s, rows[repeated], cols[repeated]));
        if (group_points.size() >= 96) queue_group(s, stamp(20, rand_real(0.0, 0.99)), burst[3]);
      end
      if (group_points.size() > 0) queue_group(s, stamp(20, 0.5), 1'b1);
      queue_eof(s);
      clear_words(s);
    endtask

    // A point to one cell of a word.
    function automatic logic [63:0] cell_point(input int s, input int row, input int k, input int j);
      return aim_point(s, row, 4 * k + j, rand_real(1.5, 40.0));
    endfunction

    // A point to an unused word in one of the banks bank + 3 to bank + 6, taken
    // in turn, which leaves the bank under test and the next two banks alone.
    function automatic logic [63:0] spare_point(input int s, input int bank, inout int turn);
      int row;
      int col;
      if (!find_word(s, (bank + 3 + turn % 4) % 8, row, col)) fail("no unused word left for a spare point");
      turn++;
      return aim_point(s, row, col, rand_real(1.5, 40.0));
    endfunction

    // Sequences after which the last point to word W finds the earlier updates
    // of W only in one write-buffer entry. No earlier point to W is still in
    // flight, and the entry has not drained, because the bank port was busy
    // in every cycle after the entry lost its pin. The last point writes a
    // cell that no other point touches, so a lookup that misses the entry
    // reads the stale word from the bank and the earlier cells are lost.
    // W, X, Y and Z are words of the bank under test, o is a spare point, and
    // point i reaches the image update in cycle i.
    //
    // Entry 0: W W X o o o W. X goes straight to the bank in cycle 5, the
    // cycle in which the second W point unpins W's entry.
    //
    // Entry 1: Z Z W W Z W o o W Y o o o W. Z holds entry 0 when W's entry is
    // allocated and drains in cycle 8 while W is still pinned. Y reads the
    // bank in cycle 9 and goes straight to it in cycle 12, when the last W
    // before it unpins the entry. Only W's entry is left in cycle 13, so a
    // point that missed it would read the bank at once.
    task automatic buffer_hit_pattern(input int s, input int bank, input bit second_entry, inout int turn);
      int          rows [3];
      int          cols [3];
      int          last_cell = rand_range(0, 3);
      logic [63:0] word [4];
      logic [63:0] other;
      logic [63:0] late;
      for (int w = 0; w < 3; w++)
        if (!find_word(s, bank, rows[w], cols[w])) fail("no unused word left for a buffer hit");
      for (int i = 0; i < 3; i++) word[i] = cell_point(s, rows[0], cols[0] / 4, (last_cell + 1 + i) % 4);
      word[3] = cell_point(s, rows[0], cols[0] / 4, (last_cell + 1 + rand_range(0, 2)) % 4);
      other = aim_point(s, rows[1], cols[1], rand_real(1.5, 40.0));
      late = aim_point(s, rows[2], cols[2], rand_real(1.5, 40.0));
      if (!second_entry) begin
        group_points.push_back(word[0]);
        group_points.push_back(word[1]);
        group_points.push_back(other);
        for (int i = 0; i < 3; i++) group_points.push_back(spare_point(s, bank, turn));
      end else begin
        group_points.push_back(other);
        group_points.push_back(other);
        group_points.push_back(word[0]);
        group_points.push_back(word[1]);
        group_points.push_back(other);
        group_points.push_back(word[2]);
        for (int i = 0; i < 2; i++) group_points.push_back(spare_point(s, bank, turn));
        group_points.push_back(word[3]);
        group_points.push_back(late);
        for (int i = 0; i < 3; i++) group_points.push_back(spare_point(s, bank, turn));
      end
      group_points.push_back(cell_point(s, rows[0], cols[0] / 4, last_cell));
    endtask

    // Each pattern in every bank, one group per entry and round.
    task automatic buffer_hits(input int s, input int rounds);
      int turn = 0;
      clear_words(s);
      for (int round = 0; round < rounds; round++)
        for (int entry = 0; entry < 2; entry++) begin
          for (int bank = 0; bank < 8; bank++) buffer_hit_pattern(s, bank, entry[0], turn);
          queue_group(s, stamp(20, rand_real(0.0, 0.99)), round[0]);
        end
      queue_eof(s);
      clear_words(s);
    endtask

    // Three unused words: one bank (rows r, r+8, r+16) or two (rows r, r+8 and r+1).
    function automatic bit find_words(input int s, input bit two_banks, output int rows [3], output int cols [3]);
      for (int k = 0; k < 32; k++)
        for (int r = 0; r < 48; r++) begin
          int third = two_banks ? r + 1 : r + 16;
          if (!word_used[s][r][k] && !word_used[s][r + 8][k] && !word_used[s][third][k]) begin
            rows = '{r, r + 8, third};
            cols = '{k, k, k};
            for (int i = 0; i < 3; i++) word_used[s][rows[i]][k] = 1;
            return 1;
          end
        end
      return 0;
    endfunction

    // Every order of six points over three words. With a spread, points to
    // other banks fall in between, which shifts the buffer timing.
    task automatic bank_sequences(input int s, input bit two_banks, input int spread);
      int rows [3];
      int cols [3];
      int in_group = 0;
      for (int order = 0; order < 729; order++) begin
        int digits = order;
        if (!find_words(s, two_banks, rows, cols)) begin
          if (group_points.size() > 0) queue_group(s, stamp(20, 0.5), 1'b1);
          in_group = 0;
          queue_eof(s);
          clear_words(s);
          void'(find_words(s, two_banks, rows, cols));
        end
        for (int p = 0; p < 6; p++) begin
          int w = digits % 3;
          digits = digits / 3;
          group_points.push_back(aim_point(s, rows[w], 4 * cols[w] + rand_range(0, 3), rand_real(1.5, 40.0)));
          if (rand_range(0, 99) < spread) group_points.push_back(other_bank_point(s, (rows[0] + cols[0]) % 8));
        end
        in_group++;
        if (in_group == 16) begin
          queue_group(s, stamp(20, rand_real(0.0, 0.99)), order[4]);
          in_group = 0;
        end
      end
      if (group_points.size() > 0) queue_group(s, stamp(20, 0.5), 1'b1);
    endtask

    task automatic test_banks();
      int   stalls_before;
      int   stalls_after;
      int   random_count = 1200;
      bit   clamp_old;
      standard_setup(0.0, 0.0, 0.0);
      for (int s = 0; s < 4; s++) configure_partition(s, 16'h0000, 16'hE000, 9, 8);

      // every knot holds the same attitude, so all groups of this test share one pose
      void'(request_pose(0, stamp(20, 0.5), 1'b0, knot_newest, knot_count, aim_pose, clamp_old));

      // every order of six points over three words of one bank, of two banks, and of
      // one bank with points to other banks in between
      for (int s = 0; s < 4; s++) begin
        clear_words(s);
        bank_sequences(s, 1'b0, 0);
        bank_sequences(s, 1'b1, 0);
        bank_sequences(s, 1'b0, 30);
        queue_eof(s);
        clear_words(s);
      end
      start_streams();
      wait_idle(200000);

      for (int s = 0; s < 4; s++) buffer_bursts(s);
      wait_idle(100000);

      // the last point to a word depends on the write buffer alone
      for (int s = 0; s < 4; s++) buffer_hits(s, 3);
      wait_idle(100000);

      // stride-8 rows in one word column, and the same with idle cycles between points
      for (int s = 0; s < 4; s++) begin
        for (int burst = 0; burst < 32; burst++) begin
          int k = rand_range(0, 31);
          int r0 = rand_range(0, 7);
          for (int i = 0; i < 8; i++)
            group_points.push_back(aim_point(s, r0 + 8 * i, 4 * k + rand_range(0, 3), rand_real(1.5, 40.0)));
          if (burst % 8 == 7) queue_group(s, stamp(21, 0.5), 1'b0);
        end
        queue_eof(s);
        pt_gap_pct[s] = 20 * s;
      end
      wait_idle(100000);
      for (int s = 0; s < 4; s++) pt_gap_pct[s] = 0;

      // equal ranges: an older-sweep point never replaces a cell at the same range
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 64; i++)
          group_points.push_back(aim_point(s, rand_range(0, 63), rand_range(0, 127), rand_real(1.5, 40.0)));
        for (int i = 0; i < 64; i++) group_points.push_back(group_points[i]);
        queue_group(s, stamp(21, 0.3), 1'b1);
        for (int i = 0; i < 64; i++) group_points.push_back(pt_queue[s][pt_queue[s].size() - 128 + i][63:0]);
        queue_group(s, stamp(21, 0.6), 1'b0);
        queue_eof(s);
      end
      wait_idle(40000);

      // random order
      read_stalls(stalls_before);
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < random_count / 100; g++) begin
          for (int i = 0; i < 100; i++)
            group_points.push_back(aim_point(s, rand_range(0, 63), rand_range(0, 127), rand_real(1.5, 40.0)));
          queue_group(s, stamp(22, rand_real(0.0, 0.99)), g[0]);
        end
        queue_eof(s);
      end
      wait_idle(100000);
      read_stalls(stalls_after);
      $display("FIGURE stall_rate %0.3f", real'(stalls_after - stalls_before) / real'(4 * random_count));
      final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Test: four streams together and the pose latency
    // ------------------------------------------------------------------------

    task automatic test_contention();
      longint accept_a;
      longint accept_c;
      int     latency;
      int     worst = 0;
      int     start_count [4];
      standard_setup(0.01, 0.01, 4.0);

      // A and B take the request and the deferred register, so C waits for A's pose
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 4; g++) begin
          view_points(1, 2.0, 40.0);
          queue_group(s, stamp(32'(10 + g), 0.5), 1'b1);
        end
        queue_eof(s);
        accept_a = -1;
        accept_c = -1;
        begin
          int header_count = 0;
          int seen = pt_accepted[s];
          pt_go[s] = 1;
          while (header_count < 3) begin
            @(posedge clk);
            #(period_ns / 4.0);
            if (pt_accepted[s] != seen) begin
              seen = pt_accepted[s];
              if (pt_tdata[s][63]) begin
                if (header_count == 0) accept_a = cycle;
                if (header_count == 2) accept_c = cycle;
                header_count++;
              end
            end
          end
        end
        wait_idle(20000);
        latency = int'(accept_c - accept_a);
        $display("partition %0d: third header accepted %0d cycles after the first", s, latency);
        if (latency < 7) fail($sformatf("partition %0d took a header while its deferred request waited", s));
        if (latency > 72) fail($sformatf("partition %0d: pose latency of %0d cycles exceeds 64 plus ingress", s,
                                         latency));
        if (latency > worst) worst = latency;
      end
      $display("FIGURE pose_latency %0d", worst);

      // requests wait for knots: each FIFO must fill before pt_tready falls
      top_write(T_KNOT_BASE_HI, 16'h0000);
      for (int s = 0; s < 4; s++) begin
        view_points(300, 2.0, 40.0);
        queue_group(s, stamp(1, 0.3), 1'b1);
        queue_eof(s);
        start_count[s] = pt_accepted[s];
      end
      wait_cycles(600);
      for (int s = 0; s < 4; s++) begin
        if (pt_accepted[s] - start_count[s] < 128)
          fail($sformatf("partition %0d dropped pt_tready after %0d beats with an empty FIFO read side", s,
                         pt_accepted[s] - start_count[s]));
        $display("partition %0d: %0d beats accepted while its pose waited", s, pt_accepted[s] - start_count[s]);
      end
      queue_knots(0, 4);
      wait_idle(40000);
      queue_knots(4, 36);
      wait_knots_sent(2000);

      // full-rate groups with all headers in the same cycle
      for (int s = 0; s < 4; s++) begin
        pt_go[s] = 0;
        for (int g = 0; g < 4; g++) begin
          firing_points(s, GROUP_POINTS, 0.1 * s);
          queue_group(s, stamp(32'(14 + 3 * g), 0.1 * g), 1'b1);
        end
        queue_eof(s);
      end
      @(negedge clk);
      stall_origin = cycle + 1;
      for (int s = 0; s < 4; s++) no_stall_check[s] = 1;
      pt_go = 4'hF;
      while (pt_queue[0].size() > 0 || pt_queue[1].size() > 0 || pt_queue[2].size() > 0 || pt_queue[3].size() > 0
             || pt_tvalid != 4'h0)
        @(negedge clk);
      for (int s = 0; s < 4; s++) no_stall_check[s] = 0;
      final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Test: knot writes under full-rate traffic
    // ------------------------------------------------------------------------

    // All four partitions take a header in one cycle and then send groups back
    // to back, with timestamps inside the span. In each round of groups one
    // knot arrives, its last beat landing the given number of cycles after
    // the round's headers. No beat may be refused up to the end-of-frame marker.
    task automatic knot_phase_frame(input int points, input int phases [$]);
      logic [31:0] segment = knot_newest - 4;
      logic [31:0] first_knot = knot_newest + 1;
      longint      first_headers;
      longint      landing;
      pt_go = 4'h0;
      clear_statistics();
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < phases.size(); g++) begin
          firing_points(s, points, 0.05 * s);
          queue_group(s, stamp(segment + 32'(g % 2), 0.1 + 0.2 * s), 1'b1);
        end
        queue_eof(s);
        rate_window[s] = 1;
      end
      wait_for_cycle(cycle + 1);
      first_headers = cycle + 1;
      stall_origin = first_headers;
      for (int s = 0; s < 4; s++) no_stall_check[s] = 1;
      pt_go = 4'hF;
      wait_for_cycle(first_headers);
      for (int s = 0; s < 4; s++)
        if (header_cycle[s] != first_headers)
          fail($sformatf("partition %0d did not take its first header with the others", s));
      foreach (phases[g]) begin
        landing = first_headers + (points + 1) * g + phases[g];
        wait_for_cycle(landing - 3);
        queue_knot(first_knot + 32'(g));
        for (int waited = 0; waited < 20 && (kn_queue.size() > 0 || kn_tvalid); waited++) @(negedge clk);
        if (kn_queue.size() > 0 || kn_tvalid)
          fail($sformatf("knot %0d was not taken", first_knot + 32'(g)));
        else if (kn_last_beat_cycle != landing)
          fail($sformatf("knot %0d ended %0d cycles after the headers of its round, not %0d", first_knot + 32'(g),
                         kn_last_beat_cycle - landing + phases[g], phases[g]));
      end
      while (!streams_sent()) @(negedge clk);
      for (int s = 0; s < 4; s++) no_stall_check[s] = 0;
      $display("knots %0d to %0d cycles after the headers, %0d-point groups: pt_tready low in %0d, %0d, %0d, %0d cycles",
               phases[0], phases[phases.size() - 1], points, ready_low_cycles[0], ready_low_cycles[1],
               ready_low_cycles[2], ready_low_cycles[3]);
      wait_idle(20000);
      clear_statistics();
    endtask

    // The knots' last beats sweep the cycles around the issues for the second,
    // third and fourth partition, one spline interval apart.
    task automatic test_knot_phases();
      int phases [$];
      traj_yaw_rate = 0.01;
      traj_tilt = 0.01;
      traj_move = 4.0;
      normal_setup(10, make_ref(0.03, 0.01, -0.02, 0.2, -0.1, 0.05));
      for (int points = 128; points >= 127; points--)
        for (int centre = 22; centre <= 66; centre += 22) begin
          phases.delete();
          for (int phase = centre - 4; phase <= centre + 4; phase++) phases.push_back(phase);
          knot_phase_frame(points, phases);
        end
      final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Test: segment window of requests
    // ------------------------------------------------------------------------

    // One request in a frame of its own, so that a wrong pose is reported once
    // under its label. The model must take a request inside the span to its
    // own segment and u.
    task automatic window_request(input int s, input logic [31:0] segment, input logic [31:0] t, input bit in_span,
                                  input string what);
      bit          wait_knots;
      logic [31:0] placed;
      logic [15:0] u;
      bit          clamp_old;
      if (in_span) begin
        model_clamp(t, k_shift, knot_newest, knot_count, wait_knots, placed, u, clamp_old);
        if (wait_knots || placed != segment || u != model_u(t, k_shift) || clamp_old)
          fail($sformatf("model takes %s (t %h) to segment %h u %h, wait %b CLAMP_OLD %b", what, t, placed, u,
                         wait_knots, clamp_old));
      end
      view_points(8, 1.0, 40.0);
      queue_group(s, t, segment[0]);
      queue_eof(s);
      frame_labels[s].push_back($sformatf("%s, t %h", what, t));
    endtask

    // Requests that the later revision holds are queued last in their
    // partitions, and the knots that end their waits follow one at a time.
    task automatic window_knot(input logic [31:0] segment);
      queue_knot(segment);
      wait_knots_sent(400);
      wait_settled(20000, $sformatf("after knot %h", segment));
    endtask

    task automatic test_window();
      logic [31:0] base = 32'h0001_FF60;
      logic [31:0] newest;
      logic [31:0] t;
      int          slot = 0;
      int          partial [$] = '{0, 1, 2, 3, 60, 97, 98, 99, 100, 125, 126, 127, 128, 129, 130, 131, 200, 226, 227,
                                   252, 253};
      traj_yaw_rate = 0.03;
      traj_tilt = 0.02;
      traj_move = 10.0;
      traj_origin = base;
      bring_up();
      configure_all(16'hEC00, 7);
      start_streams();

      // K = 24 with 100 knots: below OLDEST a request is clamped with CLAMP_OLD
      top_write(T_CTRL, 16'd24);
      top_write(T_KNOT_BASE_LO, base[15:0]);
      top_write(T_KNOT_BASE_HI, base[31:16]);
      queue_knots(base, 100);
      wait_knots_sent(2000);
      newest = knot_newest;
      foreach (partial[i]) begin
        window_request(slot % 4, newest - partial[i], stamp(newest - partial[i], rand_real(0.0, 0.999)),
                       partial[i] >= 2 && partial[i] <= 98, $sformatf("K 24, 100 knots, NEWEST - %0d", partial[i]));
        slot++;
      end
      window_request(slot % 4, newest + 1, stamp(newest + 1, 0.0), 1'b0, "K 24, 100 knots, NEWEST + 1 exactly");
      wait_idle(100000);
      check_top_registers();
      top_write(T_FLAGS, 16'h000F);

      // K = 24 with 300 knots: every usable segment lies in the window
      queue_knots(base + 100, 200);
      wait_knots_sent(4000);
      newest = knot_newest;
      slot = 0;
      for (int d = 253; d >= 2; d--) begin
        window_request(slot % 4, newest - d, stamp(newest - d, rand_real(0.0, 0.999)), 1'b1,
                       $sformatf("K 24, 300 knots, NEWEST - %0d", d));
        slot++;
      end
      wait_settled(300000, "after the requests inside the span");
      if (flags != 0) fail($sformatf("model flags %b after the requests inside the span", flags));
      check_register(TOP_NODE, T_FLAGS, 16'h0000, 16'h000F, "FLAGS after the requests inside the span");

      // NEWEST - 1 to NEWEST + 2, where NEWEST + 2 is also NEWEST - 254
      window_request(0, newest - 1, stamp(newest - 1, rand_real(0.0, 0.999)), 1'b0, "K 24, NEWEST - 1");
      window_request(1, newest, stamp(newest, rand_real(0.0, 0.999)), 1'b0, "K 24, NEWEST");
      window_request(2, newest + 1, stamp(newest + 1, 0.0), 1'b0, "K 24, NEWEST + 1 exactly");
      window_request(3, newest + 1, stamp(newest + 1, 0.0) + 32'd1, 1'b0, "K 24, NEWEST + 1 and one tick");
      window_request(0, newest + 2, stamp(newest + 2, 0.0), 1'b0, "K 24, NEWEST + 2 exactly");
      window_request(1, newest + 2, stamp(newest + 2, 0.6), 1'b0, "K 24, NEWEST + 2.6");
      wait_settled(40000, "after the requests at the newest knots");
      window_knot(newest + 1);
      window_knot(newest + 2);
      wait_idle(40000);
      check_top_registers();
      top_write(T_FLAGS, 16'h000F);

      // K = 28, knots 112 to 118: a timestamp 0x4xxx_xxxx is segment 116 and
      // reads knots 115 to 118
      top_write(T_CTRL, 16'd28);
      traj_origin = 100;
      top_write(T_KNOT_BASE_LO, 16'd112);
      top_write(T_KNOT_BASE_HI, 16'd0);
      queue_knots(112, 7);
      wait_knots_sent(400);
      t = 32'h4000_0000 | (rand32() & 32'h0FFF_FFFF);
      window_request(0, 116, t, 1'b1, "K 28, segment 116");
      window_request(1, 115, stamp(115, rand_real(0.0, 0.999)), 1'b1, "K 28, segment 115");
      window_request(2, 114, stamp(114, rand_real(0.0, 0.999)), 1'b1, "K 28, segment 114");
      window_request(3, 113, stamp(113, rand_real(0.0, 0.999)), 1'b1, "K 28, segment 113");
      window_request(0, 112, stamp(112, rand_real(0.0, 0.999)), 1'b0, "K 28, segment 112");
      window_request(1, 105, stamp(105, rand_real(0.0, 0.999)), 1'b0, "K 28, segment 105");
      window_request(2, 110, stamp(110, rand_real(0.0, 0.999)), 1'b0, "K 28, segment 110");
      window_request(0, 117, stamp(117, rand_real(0.0, 0.999)), 1'b0, "K 28, segment 117");
      window_request(1, 118, stamp(118, rand_real(0.0, 0.999)), 1'b0, "K 28, segment 118");
      window_request(2, 119, stamp(119, 0.0), 1'b0, "K 28, segment 119 exactly");
      window_request(0, 119, stamp(119, 0.0) + 32'd1, 1'b0, "K 28, segment 119 and one tick");
      window_request(1, 120, stamp(120, 0.5), 1'b0, "K 28, segment 120.5");
      wait_settled(40000, "after the K 28 requests");
      window_knot(119);
      window_knot(120);
      wait_idle(40000);
      check_top_registers();
      top_write(T_FLAGS, 16'h000F);

      // K = 20 across the 12-bit segment wrap: the window runs from
      // NEWEST - 2048 to NEWEST + 2047
      top_write(T_CTRL, 16'd20);
      traj_origin = 4090;
      traj_move = 2.0;
      top_write(T_KNOT_BASE_LO, 16'd4090);
      top_write(T_KNOT_BASE_HI, 16'd0);
      queue_knots(4090, 10);
      wait_knots_sent(400);
      newest = knot_newest;
      window_request(0, newest - 2, stamp(newest - 2, rand_real(0.0, 0.999)), 1'b1, "K 20, NEWEST - 2");
      window_request(1, newest - 8, stamp(newest - 8, rand_real(0.0, 0.999)), 1'b1, "K 20, NEWEST - 8");
      window_request(2, newest - 9, stamp(newest - 9, rand_real(0.0, 0.999)), 1'b0, "K 20, NEWEST - 9");
      window_request(3, newest - 2048, stamp(newest - 2048, rand_real(0.0, 0.999)), 1'b0, "K 20, NEWEST - 2048");
      window_request(0, newest + 3, stamp(newest + 3, rand_real(0.0, 0.999)), 1'b0, "K 20, NEWEST + 3");
      window_request(1, newest + 2047, stamp(newest + 2047, rand_real(0.0, 0.999)), 1'b0, "K 20, NEWEST + 2047");
      wait_settled(40000, "after the K 20 requests");

      // a gap to NEWEST + 2046 and three more knots end the later revision's waits
      for (int i = 2046; i <= 2049; i++) window_knot(newest + 32'(i));
      final_checks();
      for (int s = 0; s < 4; s++)
        if (frame_labels[s].size() != 0)
          fail($sformatf("partition %0d: %0d labelled frames were not read out", s, frame_labels[s].size()));
    endtask

    // ------------------------------------------------------------------------
    // Test: deferred request across a knot
    // ------------------------------------------------------------------------

    // Partition 0 takes a one-point group and, while its request is
    // outstanding, the header of a group at the window's oldest segment M,
    // which is deferred. Knot N + 1 lands after the first request has issued
    // and long before the second can, so the second is checked at M against
    // the store that holds knot N + 1.
    task automatic deferred_case(input int k, input logic [31:0] base);
      logic [31:0] newest;
      logic [31:0] oldest_segment;
      logic [31:0] early_time;
      logic [31:0] late_time;
      longint      first_header;
      bit          wait_knots;
      logic [31:0] segment;
      logic [15:0] u;
      bit          clamp_old;
      bit          clamped;
      string       what;

      traj_origin = base;
      bring_up();
      top_write(T_CTRL, 16'(k));
      load_knots(base, 300);
      configure_partition(0, 16'h0000, 16'hEC00, 9, 7);
      part_write(0, P_CTRL, 16'h0001);
      newest = knot_newest;

      if (k <= 23)
        oldest_segment = newest - (32'd1 << (31 - k));
      else if (k == 24)
        oldest_segment = newest - 32'd253;
      else
        oldest_segment = newest - ((32'd1 << (32 - k)) - 32'd3);
      early_time = stamp(newest - ((k == 30) ? 32'd1 : 32'd3), rand_real(0.1, 0.9));
      late_time = stamp(oldest_segment, rand_real(0.05, 0.5));
      what = $sformatf("K %0d, deferred request at NEWEST - %0d", k, newest - oldest_segment);

      // Up to K = 24 segment M - 1 lies below OLDEST once knot N + 1 is stored.
      clamped = (k <= 24);
      model_span(late_time, k, oldest_segment, newest + 1, 256, wait_knots, segment, u, clamp_old);
      if (wait_knots || clamp_old != clamped || segment != (clamped ? newest - 32'd252 : oldest_segment)
          || u != (clamped ? 16'h0000 : model_u(late_time, k)))
        fail($sformatf("model takes %s (t %h) to segment %h u %h, wait %b CLAMP_OLD %b", what, late_time, segment, u,
                       wait_knots, clamp_old));

      pt_go[0] = 0;
      view_points(1, 1.0, 40.0);
      queue_group(0, early_time, 1'b1);
      view_points(rand_range(40, 100), 1.0, 40.0);
      queue_group(0, late_time, 1'b1);
      queue_eof(0);
      frame_labels[0].push_back($sformatf("%s, t %h", what, late_time));
      late_stamp[0] = late_time;
      late_knot[0] = newest + 1;
      late_armed[0] = 1;

      // Headers at first_header and two cycles later, the knot's last beat
      // twelve cycles after the second header.
      wait_for_cycle(cycle + 1);
      first_header = cycle + 1;
      pt_go[0] = 1;
      wait_for_cycle(first_header + 11);
      if (header_cycle[0] != first_header + 2)
        fail($sformatf("%s: second header taken in cycle %0d, expected %0d", what, header_cycle[0], first_header + 2));
      queue_knot(newest + 1);
      wait_knots_sent(400);
      if (kn_last_beat_cycle != first_header + 14)
        fail($sformatf("%s: knot's last beat in cycle %0d, expected %0d", what, kn_last_beat_cycle, first_header + 14));
      wait_idle(8000);
      check_register(TOP_NODE, T_FLAGS, {12'h0, flags}, 16'h000F, $sformatf("FLAGS after %s", what));
    endtask

    task automatic test_deferred();
      int          shifts [5] = '{24, 27, 28, 30, 20};
      logic [31:0] bases [5] = '{32'h0001_FF60, 32'hFFFF_FEE0, 32'hFFFF_FED8, 32'h0123_4560, 32'h0000_0FA0};
      traj_yaw_rate = 0.03;
      traj_tilt = 0.02;
      traj_move = 10.0;
      foreach (shifts[i]) begin
        if (i > 0) reset_between_tests();
        deferred_case(shifts[i], bases[i]);
      end
      if (frame_labels[0].size() != 0)
        fail($sformatf("partition 0: %0d labelled frames were not read out", frame_labels[0].size()));
    endtask

    // ------------------------------------------------------------------------
    // Test: requests held behind a stalled readout
    // ------------------------------------------------------------------------

    // Each partition's readout is stalled by im_tready. Of three groups sent
    // behind it, two take the pose slots and the third stays in the deferred
    // register while knots arrive, more than enough of them to carry its
    // segment out of the window if it were placed again.
    task automatic held_case(input int k, input logic [31:0] base, input int knots);
      int          deepest = ((1 << (32 - k)) - 3 < 22) ? (1 << (32 - k)) - 3 : 22;
      logic [31:0] newest;
      logic [31:0] t;

      traj_origin = base;
      bring_up();
      top_write(T_CTRL, 16'(k));
      load_knots(base, 300);
      configure_all(16'hEC00, 7);
      newest = knot_newest;

      for (int s = 0; s < 4; s++) begin
        im_ready_pct[s] = 0;
        queue_eof(s);
        frame_labels[s].push_back($sformatf("K %0d, empty frame ahead of held groups", k));
        frame_labels[s].push_back($sformatf("K %0d, groups held across %0d knots", k, knots));
        for (int g = 0; g < 3; g++) begin
          t = stamp(newest - 32'(rand_range(11, deepest)), rand_real(0.0, 0.999));
          view_points(rand_range(4, 12), 1.0, 40.0);
          queue_group(s, t, 1'b1);
        end
      end
      start_streams();
      for (int waited = 0; waited < 2000 && !streams_sent(); waited++) @(negedge clk);
      if (!streams_sent()) fail($sformatf("K %0d: groups ahead of the held ones were not taken", k));
      wait_cycles(100);

      // third request of each partition deferred, none outstanding
      batch_size = 4;
      for (int s = 0; s < 4; s++) begin
        batch_node[s] = node_of(s);
        batch_addr[s] = P_STATUS;
      end
      ring_read_batch();
      for (int s = 0; s < 4; s++)
        if ((batch_value[s] & 16'h0030) != 16'h0010)
          fail($sformatf("K %0d: partition %0d STATUS reads %h with its third request held", k, s, batch_value[s]));

      kn_gap_pct = 40;
      queue_knots(newest + 1, knots);
      wait_knots_sent(40 * knots + 200);
      kn_gap_pct = 0;

      // more groups from the new NEWEST, then the readouts resume in turn
      newest = knot_newest;
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 2; g++) begin
          t = stamp(newest - 32'(rand_range(11, deepest)), rand_real(0.0, 0.999));
          view_points(rand_range(4, 12), 1.0, 40.0);
          queue_group(s, t, 1'b1);
        end
        queue_eof(s);
      end
      for (int s = 0; s < 4; s++) begin
        wait_cycles(rand_range(0, 200));
        im_ready_pct[s] = 100;
      end
      wait_idle(20000);
      check_register(TOP_NODE, T_FLAGS, {12'h0, flags}, 16'h000F, $sformatf("FLAGS after the K %0d held groups", k));
    endtask

    task automatic test_held();
      traj_yaw_rate = 0.03;
      traj_tilt = 0.02;
      traj_move = 10.0;
      held_case(27, 32'h0002_0000, rand_range(20, 26));
      reset_between_tests();
      held_case(28, 32'hFFFF_FF00, rand_range(6, 10));
      final_checks();
      for (int s = 0; s < 4; s++)
        if (frame_labels[s].size() != 0)
          fail($sformatf("partition %0d: %0d labelled frames were not read out", s, frame_labels[s].size()));
    endtask

    // ------------------------------------------------------------------------
    // Test: headers taken while the knot store is empty
    // ------------------------------------------------------------------------

    // A point inside the standard cell map, so that every group marks the image
    function automatic logic [63:0] inside_point();
      return make_point(rand_real(0.0, TWO_PI), rand_real(-0.4, 0.2), rand_real(2.0, 30.0));
    endfunction

    // One group of 30 to 60 points a partition in segment B + 1, then the marker
    task automatic empty_store_groups(input logic [31:0] base, input string what);
      for (int s = 0; s < 4; s++) begin
        for (int i = rand_range(30, 60); i > 0; i--) group_points.push_back(inside_point());
        queue_group(s, stamp(base + 32'd1, rand_real(0.05, 0.95)), 1'b1);
        queue_eof(s);
        frame_labels[s].push_back($sformatf("%s, partition %0d", what, s));
      end
    endtask

    // Every partition holds its first request for want of four knots, with a
    // second header deferred behind it where deferred is set.
    task automatic check_empty_store_wait(input bit deferred, input int headers, input string what);
      logic [15:0] expected = deferred ? 16'h0030 : 16'h0020;
      batch_size = 4;
      for (int s = 0; s < 4; s++) begin
        batch_node[s] = node_of(s);
        batch_addr[s] = P_STATUS;
      end
      ring_read_batch();
      for (int s = 0; s < 4; s++) begin
        if ((batch_value[s] & 16'h0030) != expected)
          fail($sformatf("%s: partition %0d STATUS reads %h before the knots", what, s, batch_value[s]));
        if (unplaced_headers[s] != headers)
          fail($sformatf("%s: model holds %0d headers of partition %0d unplaced, expected %0d", what,
                         unplaced_headers[s], s, headers));
      end
      check_register(TOP_NODE, T_KNOT_COUNT, 16'd0, 16'hFFFF, $sformatf("KNOT_COUNT before the knots (%s)", what));
    endtask

    task automatic check_placed(input int s, input logic [31:0] segment, input int headers, input string what);
      int found = 0;
      for (int i = 0; i < ing_queue[s].size(); i++) begin
        logic [96:0] beat = ing_queue[s][i];
        if (beat[63] && !beat[64]) begin
          found++;
          if (beat[96:65] != segment)
            fail($sformatf("%s: model places t %h of partition %0d at %h, expected %h", what, beat[31:0], s,
                           beat[96:65], segment));
        end
      end
      if (found != headers)
        fail($sformatf("%s: model holds %0d headers of partition %0d after knot B, expected %0d", what, found, s,
                       headers));
    endtask

    function automatic bit frames_read();
      if (!streams_sent()) return 0;
      for (int s = 0; s < 4; s++)
        if (ing_queue[s].size() > 0 || exp_words[s].size() > 0 || read_index[s] != 0 || frame_labels[s].size() > 0)
          return 0;
      return 1;
    endfunction

    // Knots B to B + 5. Knot B places every waiting header, and the requests
    // issue once B + 3 is stored. Every frame must be read out within limit
    // cycles of the knot stream's last beat, so a request that waits for a
    // knot beyond B + 5 fails here. Returns the cycles from the model's
    // store of B + 3 to that of B + 4.
    task automatic empty_store_knots(input logic [31:0] base, input logic [31:0] segment, input int headers,
                                     input int limit, input string what, output longint fourth_after);
      longint third = -1;
      queue_knot(base);
      wait_knots_sent(400);
      for (int s = 0; s < 4; s++) check_placed(s, segment, headers, what);

      queue_knots(base + 32'd1, 5);
      for (int waited = 0; waited < 400 && knot_newest != base + 32'd4; waited++) begin
        @(negedge clk);
        if (knot_newest == base + 32'd3 && third < 0) third = cycle;
      end
      fourth_after = cycle - third;
      wait_knots_sent(400);

      while (!frames_read() && cycle < kn_last_beat_cycle + limit) @(negedge clk);
      if (frames_read()) begin
        $display("%s: frames read out %0d cycles after the last knot", what, cycle - kn_last_beat_cycle);
      end else begin
        for (int s = 0; s < 4; s++)
          if (ing_queue[s].size() > 0 || exp_words[s].size() > 0)
            fail($sformatf("%s: partition %0d has not read out its frame %0d cycles after the last knot", what, s,
                           limit));
      end
      if (flags != 0) fail($sformatf("%s: model flags %b", what, flags));
      check_top_registers();
      check_partition_registers();
    endtask

    // Six one-point groups a partition in segment B + 2, two headers without
    // points and the marker, all sent after reset before any knot. The first
    // two headers of each partition are taken while COUNT is 0, one request
    // outstanding and one deferred, and knot B places them at B + 2.
    //
    // Partition 0's first request issues in the cycle after B + 3 is stored,
    // so it needs knot B + 4 and is clamped to NEWEST - 2 with u = 0xFFFF.
    // Every other request issues one interval I or more later, once B + 4 is
    // stored, and is evaluated at B + 2 with its own u. That holds while the
    // last beat of B + 4 follows that of B + 3 by at most 6 cycles, since
    // NEWEST_LAG + 6 is below I + 1.
    //
    // Each partition's six poses follow one another, up to L + 3 I = 115
    // cycles apart, so the frames are read out within 16 + 6 * 115 + 2,048
    // readout cycles and 250 for the points and the marker, rounded up to
    // 3,100 cycles of the last knot.
    task automatic test_base_stale();
      logic [31:0] base = 32'h0000_22AB;
      logic [31:0] stamps [4][6];
      longint      fourth_after;
      bit          wait_knots;
      logic [31:0] segment;
      logic [15:0] u;
      bit          clamp_old;
      string       what = "K 20, B 000022ab, groups at B + 2 taken after reset";

      traj_yaw_rate = 0.25;
      traj_tilt = 0.02;
      traj_move = 10.0;
      traj_origin = base;
      bring_up();
      top_write(T_CTRL, 16'd20);
      top_write(T_KNOT_BASE_LO, base[15:0]);
      top_write(T_KNOT_BASE_HI, base[31:16]);
      configure_all(16'hEC00, 7);

      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 6; g++) begin
          stamps[s][g] = stamp(base + 32'd2, 0.04 + 0.15 * g + 0.03 * s);
          group_points.push_back(inside_point());
          queue_group(s, stamps[s][g], 1'b1);
        end
        pt_queue[s].push_back({1'b1, make_header(rand32(), 1'b0, 1'b0)});
        pt_queue[s].push_back({1'b1, make_header(rand32(), 1'b1, 1'b0)});
        queue_eof(s);
        frame_labels[s].push_back($sformatf("%s, partition %0d", what, s));
      end
      start_streams();
      wait_cycles(500);
      check_empty_store_wait(1, 2, what);

      // model outcome of the first request and of a later one
      model_span(stamps[0][0], 20, base + 32'd2, base + 32'd3, 4, wait_knots, segment, u, clamp_old);
      if (wait_knots || segment != base + 32'd1 || u != 16'hFFFF || clamp_old)
        fail($sformatf("model takes the first request at B + 2 with B + 3 stored to segment %h u %h, wait %b%s",
                       segment, u, wait_knots, clamp_old ? " and CLAMP_OLD" : ""));
      model_span(stamps[1][0], 20, base + 32'd2, base + 32'd4, 5, wait_knots, segment, u, clamp_old);
      if (wait_knots || segment != base + 32'd2 || u != model_u(stamps[1][0], 20) || clamp_old)
        fail($sformatf("model takes a request at B + 2 with B + 4 stored to segment %h u %h, wait %b%s",
                       segment, u, wait_knots, clamp_old ? " and CLAMP_OLD" : ""));

      // judged with knot B + 4: partition 0's second header, the first of the others
      late_stamp[0] = stamps[0][1];
      for (int s = 1; s < 4; s++) late_stamp[s] = stamps[s][0];
      for (int s = 0; s < 4; s++) begin
        late_knot[s] = base + 32'd4;
        late_armed[s] = 1;
      end

      empty_store_knots(base, base + 32'd2, 2, 3100, what, fourth_after);
      if (fourth_after > 6)
        fail($sformatf("%s: knot B + 4 stored %0d cycles after B + 3, more than 6", what, fourth_after));
    endtask

    // One group a partition in segment B + 1, sent after reset before any
    // knot. From the NEWEST of 0 the segment would be placed far past NEWEST
    // at K = 20 and K = 24, and far below OLDEST at K = 16, 28 and 31, once
    // the knots are stored. Each request issues with B + 3 or a later knot
    // stored and is evaluated at B + 1. The frames are read out within
    // 16 + 3 I + L + 60 points + 2,048 readout cycles and 250 for the
    // pipeline and the marker, rounded up to 2,500 cycles of the last knot.
    task automatic newest_case(input int k, input logic [31:0] base);
      longint fourth_after;
      string  what = $sformatf("K %0d, B %h, group at B + 1 taken after reset", k, base);
      traj_origin = base;
      bring_up();
      top_write(T_CTRL, 16'(k));
      top_write(T_KNOT_BASE_LO, base[15:0]);
      top_write(T_KNOT_BASE_HI, base[31:16]);
      configure_all(16'hEC00, 7);
      empty_store_groups(base, what);
      start_streams();
      wait_cycles(600);
      check_empty_store_wait(0, 1, what);
      empty_store_knots(base, base + 32'd1, 1, 2500, what, fourth_after);
    endtask

    task automatic test_newest_sign();
      int          shifts [5] = '{20, 16, 24, 28, 31};
      logic [31:0] bases [5] = '{32'hDA6F_BBD6, 32'h24C2_C1DB, 32'h9E37_79B9, 32'h3C6E_F372, 32'h7F4A_7C15};
      traj_yaw_rate = 0.25;
      traj_tilt = 0.02;
      traj_move = 10.0;
      foreach (shifts[i]) begin
        if (i > 0) reset_between_tests();
        newest_case(shifts[i], bases[i]);
      end
    endtask

    // A frame at knots up to a former NEWEST is read out, then KNOT_BASE is
    // written, which empties the store and leaves NEWEST as it was. One
    // group a partition follows in segment B + 1 of the new base, and the
    // knots from B after it. Bound as in newest_case.
    task automatic rewrite_case(input logic [31:0] former, input logic [31:0] base);
      longint fourth_after;
      string  what = $sformatf("K 20, KNOT_BASE %h written at NEWEST %h, group at B + 1", base, former);
      traj_origin = former - 32'd5;
      bring_up();
      load_knots(former - 32'd5, 6);
      configure_all(16'hEC00, 7);
      for (int s = 0; s < 4; s++) begin
        view_points(20, 1.0, 40.0);
        queue_group(s, stamp(former - 32'd2, rand_real(0.05, 0.95)), 1'b1);
        queue_eof(s);
      end
      start_streams();
      wait_idle(6000);

      traj_origin = base;
      top_write(T_KNOT_BASE_LO, base[15:0]);
      top_write(T_KNOT_BASE_HI, base[31:16]);
      check_register(TOP_NODE, T_NEWEST_LO, former[15:0], 16'hFFFF, $sformatf("NEWEST_LO after the write (%s)", what));
      check_register(TOP_NODE, T_NEWEST_HI, former[31:16], 16'hFFFF, $sformatf("NEWEST_HI after the write (%s)", what));
      empty_store_groups(base, what);
      wait_cycles(600);
      check_empty_store_wait(0, 1, what);
      empty_store_knots(base, base + 32'd1, 1, 2500, what, fourth_after);
    endtask

    task automatic test_base_rewrite();
      traj_yaw_rate = 0.25;
      traj_tilt = 0.02;
      traj_move = 10.0;
      rewrite_case(32'h59B8_7DE4, 32'h19B9_3318);
      reset_between_tests();
      rewrite_case(32'hAAFD_B50A, 32'hEAFD_E8A9);
    endtask

    // ------------------------------------------------------------------------
    // Test: ring protocol and registers
    // ------------------------------------------------------------------------

    task automatic expect_status(input logic [1:0] cmd, input int node, input logic [7:0] addr,
                                 input logic [15:0] data, input logic [1:0] expected, input string what);
      logic [1:0]  status;
      logic [15:0] rdata;
      bit          lost;
      ring_probe(cmd, node, addr, data, status, rdata, lost);
      if (lost) fail($sformatf("%s: frame lost", what));
      else if (status != expected) fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
    endtask

    task automatic check_defaults();
      pose_t identity = identity_pose();
      for (int s = 0; s < 4; s++) begin
        check_register(node_of(s), P_CTRL, 16'h0000, 16'hFFFF, "CTRL");
        check_register(node_of(s), P_AZ_ORIGIN, 16'h0000, 16'hFFFF, "AZ_ORIGIN");
        check_register(node_of(s), P_EL_ORIGIN, 16'h0000, 16'hFFFF, "EL_ORIGIN");
        check_register(node_of(s), P_BIN_SHIFT, 16'h0000, 16'hFFFF, "BIN_SHIFT");
        check_register(node_of(s), P_STATUS, 16'h0004, 16'h003F, "STATUS");
        check_register(node_of(s), P_DROPPED, 16'h0000, 16'hFFFF, "DROPPED_POINTS");
        check_register(node_of(s), P_DISCARDED, 16'h0000, 16'hFFFF, "DISCARDED_BEATS");
        check_register(node_of(s), P_STALLS, 16'h0000, 16'hFFFF, "STALL_CYCLES");
        check_register(node_of(s), P_FRAMES, 16'h0000, 16'hFFFF, "FRAMES");
        check_register(node_of(s), 8'h04, 16'h0000, 16'hFFFF, "unmapped 0x04");
        check_register(node_of(s), 8'h0D, 16'h0000, 16'hFFFF, "unmapped 0x0D");
        check_register(node_of(s), 8'hFF, 16'h0000, 16'hFFFF, "unmapped 0xFF");
      end
      check_register(TOP_NODE, T_CTRL, 16'h0014, 16'h001F, "CTRL");
      for (int a = 1; a <= 8; a++) check_register(TOP_NODE, 8'(a), 16'h0000, 16'hFFFF, "status or base");
      for (int i = 0; i < 12; i++) check_register(TOP_NODE, T_REF_STAGE + 8'(i), identity[16*i +: 16], 16'hFFFF,
                                                  "REF_STAGE");
      for (int set = 0; set < 8; set++)
        for (int i = 0; i < 12; i++)
          check_register(TOP_NODE, T_REF_POSE + 8'(16 * set + i), identity[16*i +: 16], 16'hFFFF, "REF_POSE");
      check_register(TOP_NODE, 8'h09, 16'h0000, 16'hFFFF, "unmapped 0x09");
      check_register(TOP_NODE, 8'h1D, 16'h0000, 16'hFFFF, "unmapped 0x1D");
      check_register(TOP_NODE, 8'h8C, 16'h0000, 16'hFFFF, "unmapped 0x8C");
    endtask

    task automatic check_write_masks();
      for (int s = 0; s < 4; s++) begin
        ring_write(node_of(s), P_AZ_ORIGIN, 16'hA5C3 ^ 16'(s));
        ring_write(node_of(s), P_EL_ORIGIN, 16'h5A3C ^ 16'(s));
        ring_write(node_of(s), P_BIN_SHIFT, 16'h00B7);
        ring_write(node_of(s), P_STATUS, 16'hFFFF);
        ring_write(node_of(s), P_DROPPED, 16'h1234);
        ring_write(node_of(s), P_FRAMES, 16'h1234);
        ring_write(node_of(s), 8'h05, 16'h7777);
        check_register(node_of(s), P_AZ_ORIGIN, 16'hA5C3 ^ 16'(s), 16'hFFFF, "AZ_ORIGIN");
        check_register(node_of(s), P_EL_ORIGIN, 16'h5A3C ^ 16'(s), 16'hFFFF, "EL_ORIGIN");
        check_register(node_of(s), P_BIN_SHIFT, 16'h00B7, 16'h00FF, "BIN_SHIFT");
        check_register(node_of(s), P_STATUS, 16'h0004, 16'h003F, "STATUS after a write");
        check_register(node_of(s), P_DROPPED, 16'h0000, 16'hFFFF, "DROPPED_POINTS after a write");
        check_register(node_of(s), P_FRAMES, 16'h0000, 16'hFFFF, "FRAMES after a write");
        check_register(node_of(s), 8'h05, 16'h0000, 16'hFFFF, "unmapped after a write");
      end
      top_write(T_CTRL, 16'h0011);
      check_register(TOP_NODE, T_CTRL, 16'h0011, 16'h001F, "CTRL");
      top_write(T_CTRL, 16'h0014);
      top_write(T_KNOT_BASE_LO, 16'hBEEF);
      top_write(T_KNOT_BASE_HI, 16'h0042);
      check_register(TOP_NODE, T_KNOT_BASE_LO, 16'hBEEF, 16'hFFFF, "KNOT_BASE_LO");
      check_register(TOP_NODE, T_KNOT_BASE_HI, 16'h0042, 16'hFFFF, "KNOT_BASE_HI");
      for (int i = 0; i < 12; i++) top_write(T_REF_STAGE + 8'(i), 16'h1111 * 16'(i + 1));
      for (int i = 0; i < 12; i++)
        check_register(TOP_NODE, T_REF_STAGE + 8'(i), 16'h1111 * 16'(i + 1), 16'hFFFF, "REF_STAGE");
      ring_write(TOP_NODE, T_KNOT_COUNT, 16'h00FF);
      ring_write(TOP_NODE, T_NEWEST_LO, 16'h00FF);
      ring_write(TOP_NODE, T_DISCARDED, 16'h00FF);
      ring_write(TOP_NODE, T_SENSOR_STATUS, 16'h0FFF);
      ring_write(TOP_NODE, T_REF_POSE + 8'd5, 16'h0FFF);
      ring_write(TOP_NODE, 8'h40, 16'h0FFF);
      check_register(TOP_NODE, T_KNOT_COUNT, 16'h0000, 16'hFFFF, "KNOT_COUNT after a write");
      check_register(TOP_NODE, T_NEWEST_LO, 16'h0000, 16'hFFFF, "NEWEST_LO after a write");
      check_register(TOP_NODE, T_DISCARDED, 16'h0000, 16'hFFFF, "DISCARDED_KNOTS after a write");
      check_register(TOP_NODE, T_SENSOR_STATUS, 16'h0000, 16'h0FFF, "SENSOR_STATUS after a write");
      check_register(TOP_NODE, T_REF_POSE + 8'd5, 16'h0000, 16'hFFFF, "REF_POSE after a write");
      check_register(TOP_NODE, 8'h40, 16'h0000, 16'hFFFF, "unmapped after a write");

      // commit copies the staging set into one reference pose only
      top_write(T_REF_COMMIT, 16'h0006);
      for (int i = 0; i < 12; i++)
        check_register(TOP_NODE, T_REF_POSE + 8'(16 * 5 + i), 16'h1111 * 16'(i + 1), 16'hFFFF, "REF_POSE committed");
      check_register(TOP_NODE, T_REF_POSE + 8'(16 * 2), 16'h4000, 16'hFFFF, "REF_POSE not committed");
    endtask

    // A write whose frame reaches node 0 at offsets around a core reset.
    task automatic write_around_core_reset(input int offset);
      logic [15:0] value;
      real         node_time = 0.0;
      real         release_time = 0.0;
      logic [15:0] data = 16'h4C00 + 16'(offset + 8);
      fork
        begin
          if (offset < 0) wait_ring_cycles(-offset);
          assert_core_reset();
          repeat (core_reset_cycles() - 1) @(negedge clk);
          release_core_reset();
          release_time = $realtime;
        end
        begin
          logic [1:0]  status;
          logic [15:0] rdata;
          bit          lost;
          if (offset > 0) wait_ring_cycles(offset);
          status = ST_RETRY;
          for (int tries = 0; tries < 40 && status == ST_RETRY; tries++) begin
            ring_probe(CMD_WRITE, 0, P_AZ_ORIGIN, data, status, rdata, lost);
            node_time = tx_time[0];
            if (lost) fail("write around a core reset was lost");
          end
          if (status != ST_DONE) fail($sformatf("write around a core reset ended with status %0d", status));
        end
      join
      ring_read(0, P_AZ_ORIGIN, value);
      if (node_time < release_time && value !== 16'h0000)
        fail($sformatf("write taken %0.1f ns before the reset ended survived it (offset %0d)",
                       release_time - node_time, offset));
      if (node_time > release_time && value !== data)
        fail($sformatf("write taken %0.1f ns after the reset ended reads %h (offset %0d)", node_time - release_time,
                       value, offset));
    endtask

    // A core reset starting a given number of core cycles into a bridge write.
    task automatic core_reset_in_transfer(input int delay);
      logic [15:0] value;
      real         node_time;
      fork
        begin
          logic [1:0]  status;
          logic [15:0] rdata;
          bit          lost;
          ring_probe(CMD_WRITE, 1, P_EL_ORIGIN, 16'h3C3C, status, rdata, lost);
          if (lost || status != ST_DONE) fail($sformatf("bridge write before a reset returned status %0d", status));
        end
        begin
          @(posedge ring_clk);
          node_time = $realtime + 2.0 * ring_period_ns;
          while ($realtime < node_time) @(negedge clk);
          repeat (delay) @(negedge clk);
          pulse_core_reset();
        end
      join
      ring_read(1, P_EL_ORIGIN, value);
      if (value !== 16'h0000)
        fail($sformatf("write cut by a core reset %0d cycles into its transfer took effect after it (%h)", delay, value));
      ring_write(1, P_EL_ORIGIN, 16'h1234);
      check_register(1, P_EL_ORIGIN, 16'h1234, 16'hFFFF, "EL_ORIGIN after a cut transfer");
    endtask

    task automatic read_cut_by_core_reset(input int delay);
      logic [1:0]  status;
      logic [15:0] rdata;
      bit          lost;
      ring_write(3, P_AZ_ORIGIN, 16'h5AA5);

      // Wait for the write's handshake to finish. With ring_clk fast against
      // clk it outlasts the frame, and the read would be retried.
      wait_cycles(8);
      wait_ring_cycles(6);
      fork
        ring_probe(CMD_READ, 3, P_AZ_ORIGIN, 16'h0, status, rdata, lost);
        begin
          @(posedge ring_clk);
          wait_ring_cycles(3);
          repeat (delay) @(negedge clk);
          pulse_core_reset();
        end
      join
      if (status != ST_DONE) fail($sformatf("read before a reset returned status %0d", status));
      wait_cycles(20);
      ring_probe(CMD_FETCH, 3, P_AZ_ORIGIN, 16'h0, status, rdata, lost);
      if (lost || !(status == ST_ERROR || (status == ST_DONE && rdata == 16'h5AA5)))
        fail($sformatf("fetch after a read cut by a reset: status %0d data %h", status, rdata));
    endtask

    task automatic test_ring();
      logic [15:0] value;
      logic [1:0]  status;
      logic [15:0] rdata;
      bit          lost;
      traj_yaw_rate = 0.01;
      traj_tilt = 0.02;
      traj_move = 5.0;
      bring_up();

      // fetch with no read since the ring reset
      for (int node = 0; node < 5; node++)
        expect_status(CMD_FETCH, node, 8'h00, 16'h0, read_since_ring_reset[node] ? ST_DONE : ST_ERROR,
                      $sformatf("fetch of node %0d with%s a read since the ring reset", node,
                                read_since_ring_reset[node] ? "" : "out"));
      pulse_ring_reset();
      wait_ring_cycles(5);
      for (int node = 0; node < 5; node++)
        expect_status(CMD_FETCH, node, 8'h00, 16'h0, ST_ERROR, $sformatf("fetch of node %0d after a ring reset", node));
      check_defaults();
      check_write_masks();

      // back-to-back writes: the second finds the bridge busy
      tx_header[0] = ring_header(CMD_WRITE, 0, P_AZ_ORIGIN);
      tx_data[0] = 16'h1111;
      tx_header[1] = ring_header(CMD_WRITE, 0, P_EL_ORIGIN);
      tx_data[1] = 16'h2222;
      tx_header[2] = ring_header(CMD_WRITE, 3, P_AZ_ORIGIN);
      tx_data[2] = 16'h3333;
      ring_exchange(3);
      if (got_frames != 3) fail("back-to-back writes lost a frame");
      else begin
        if (got_header[0][13:12] != ST_DONE) fail("first of two back-to-back writes was not done");
        if (got_header[1][13:12] != ST_RETRY) fail("second back-to-back write to a busy node was not retried");
        if (got_header[2][13:12] != ST_DONE) fail("write to another node behind a busy one was not done");
      end
      ring_write(0, P_EL_ORIGIN, 16'h2222);
      check_register(0, P_AZ_ORIGIN, 16'h1111, 16'hFFFF, "AZ_ORIGIN");
      check_register(0, P_EL_ORIGIN, 16'h2222, 16'hFFFF, "EL_ORIGIN");
      check_register(3, P_AZ_ORIGIN, 16'h3333, 16'hFFFF, "AZ_ORIGIN");

      // read then fetch back to back, and a repeated fetch
      tx_header[0] = ring_header(CMD_READ, 3, P_AZ_ORIGIN);
      tx_header[1] = ring_header(CMD_FETCH, 3, P_AZ_ORIGIN);
      tx_data[0] = 0;
      tx_data[1] = 0;
      ring_exchange(2);
      if (got_frames == 2 && got_header[1][13:12] == ST_DONE && got_data[1] != 16'h3333)
        fail("fetch right behind its read returned wrong data");
      ring_probe(CMD_FETCH, 3, P_AZ_ORIGIN, 16'h0, status, rdata, lost);
      ring_probe(CMD_FETCH, 3, P_AZ_ORIGIN, 16'h0, status, rdata, lost);
      if (status != ST_DONE || rdata != 16'h3333) fail("repeated fetch did not return the held data");

      // writes around a core reset
      for (int offset = -3; offset <= 10; offset++) write_around_core_reset(offset);

      // a core reset in each core cycle of a bridge transfer
      for (int delay = 0; delay < 64; delay++) core_reset_in_transfer(delay);
      for (int delay = 0; delay < 24; delay += 3) read_cut_by_core_reset(delay);
      wait_init_done();

      // a commit waits while its reference pose is in use
      configure_all(16'hEC00, 7);
      stage_pose(make_ref(0.2, 0.0, 0.0, 1.0, 0.0, 0.0));
      view_points(20, 2.0, 30.0);
      queue_group(1, stamp(1, 0.5), 1'b1);
      queue_eof(1);
      pt_go = 4'hF;
      wait_cycles(200);
      read_sensor_status(value);
      if (value[6] !== 1'b1) fail($sformatf("SENSOR_STATUS %h does not show sensor 1 parity 0 in use", value));
      commit_pose(1, 1);
      check_register(TOP_NODE, T_REF_POSE + 8'(16 * 3 + 9), 16'd250, 16'hFFFF, "REF_POSE of the free parity");
      commit_held = 1;
      commit_pose(1, 0);
      commit_held = 0;
      expect_status(CMD_READ, TOP_NODE, T_KNOT_COUNT, 16'h0, ST_RETRY, "read behind a held commit");
      expect_status(CMD_WRITE, 0, P_AZ_ORIGIN, 16'h0, ST_DONE, "write to another node while a commit is held");
      traj_origin = 0;
      queue_knots(0, 12);
      wait_idle(40000);
      ref_pose[1][0] = ref_stage;
      check_register(TOP_NODE, T_REF_POSE + 8'(16 * 2 + 9), 16'd250, 16'hFFFF, "REF_POSE after the held commit");
      final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Test: resets in mid-traffic
    // ------------------------------------------------------------------------

    task automatic traffic_frame(input int points_per_group, input int groups, input logic [31:0] segment);
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < groups; g++) begin
          view_points(points_per_group, 1.0, 60.0);
          queue_group(s, stamp(segment + 32'(g), rand_real(0.0, 0.99)), g[0]);
        end
        queue_eof(s);
      end
    endtask

    task automatic wait_accepted(input int s, input int count);
      for (int waited = 0; waited < 20000 && pt_accepted[s] < count; waited++) @(negedge clk);
      if (pt_accepted[s] < count) fail($sformatf("partition %0d did not take %0d beats", s, count));
    endtask

    task automatic flush_streams();
      @(negedge clk);
      for (int s = 0; s < 4; s++) begin
        pt_queue[s].delete();
        pt_tvalid[s] = 0;
        pt_fired[s] = 0;
      end
      kn_queue.delete();
      kn_tvalid = 0;
      kn_fired = 0;
    endtask

    task automatic restore_after_core_reset(input logic [31:0] knot_first);
      configure_all(16'hEC00, 7);
      load_knots(knot_first, 40);
    endtask

    task automatic ring_access_after_core_release();
      logic [15:0] value;
      ring_read(TOP_NODE, T_KNOT_COUNT, value);
    endtask

    task automatic test_resets();
      logic [1:0]  status;
      logic [15:0] rdata;
      logic [15:0] value;
      bit          lost;
      standard_setup(0.02, 0.02, 8.0);
      for (int s = 0; s < 4; s++) im_ready_pct[s] = 70;

      // core reset in mid-group and mid-knot
      traffic_frame(100, 3, 10);
      start_streams();
      wait_accepted(0, 150);
      begin
        knot_t cut = make_knot(40);
        int    seen = kn_accepted;
        kn_queue.push_back({1'b0, cut.quat});
        for (int waited = 0; waited < 100 && kn_accepted == seen; waited++) @(negedge clk);
        assert_core_reset();
        wait_cycles(10);
        kn_queue.push_back({1'b0, cut.delta});
        kn_queue.push_back({1'b1, cut.pos});
      end
      queue_knots(41, 4);
      repeat (core_reset_cycles() - 11) @(negedge clk);
      release_core_reset();
      ring_access_after_core_release();
      wait_cycles(40);
      $display("knot stream accepted again %0d cycles after the core reset pin rose", kn_first_after_reset - core_high_at);
      if (kn_first_after_reset < 0 || kn_first_after_reset > core_high_at + 6)
        fail($sformatf("knot stream not accepted in the first cycle after the reset ended (cycle %0d, reset ended %0d)",
                       kn_first_after_reset, core_high_at));
      wait_init_done();
      check_register(TOP_NODE, T_DISCARDED, 16'd1, 16'hFFFF, "DISCARDED_KNOTS after a reset mid-knot");
      configure_all(16'hEC00, 7);
      wait_idle(60000);
      check_partition_registers();
      top_write(T_KNOT_BASE_LO, 16'd0);
      load_knots(0, 40);

      // core reset in mid-readout
      traffic_frame(60, 2, 12);
      for (int waited = 0; waited < 20000 && read_index[1] < 700; waited++) @(negedge clk);
      if (read_index[1] < 700) fail("readout of partition 1 did not start");
      pulse_core_reset();
      flush_streams();
      wait_init_done();
      wait_cycles(300);
      restore_after_core_reset(0);
      traffic_frame(50, 2, 12);
      wait_idle(60000);
      check_partition_registers();

      // ring reset in mid-frame while the core carries on
      traffic_frame(120, 4, 14);
      wait_cycles(100);
      tx_header[0] = ring_header(CMD_READ, 4, P_STATUS);
      tx_data[0] = 0;
      fork
        ring_send(1);
        begin
          wait_ring_cycles(1);
          pulse_ring_reset();
        end
      join
      ring_probe(CMD_READ, 0, P_STATUS, 16'h0, status, rdata, lost);
      if (!lost) fail("frame reaching node 0 while its ring stage is in reset was not dropped");
      wait_ring_cycles(6);
      expect_status(CMD_FETCH, 0, P_STATUS, 16'h0, ST_ERROR, "fetch after a ring reset");

      // a frame reaching node 0 in the first ring cycle after the reset is handled
      pulse_ring_reset();
      wait_ring_cycles(3);
      ring_probe(CMD_READ, 0, P_STATUS, 16'h0, status, rdata, lost);
      if (lost || status != ST_DONE)
        fail($sformatf("frame in the first ring cycle after a ring reset: status %0d lost %b", status, lost));
      check_register(0, P_BIN_SHIFT, 16'h0079, 16'hFFFF, "BIN_SHIFT kept through a ring reset");
      check_register(TOP_NODE, T_KNOT_COUNT, 16'd40, 16'hFFFF, "KNOT_COUNT kept through a ring reset");
      wait_idle(60000);

      // ring reset in each ring cycle of a bridge write
      for (int delay = 0; delay < 11; delay++) begin
        logic [15:0] old_value = 16'h0100 * 16'(delay);
        logic [15:0] new_value = old_value + 16'h0055;
        ring_write(4, P_AZ_ORIGIN, old_value);
        fork
          ring_probe(CMD_WRITE, 4, P_AZ_ORIGIN, new_value, status, rdata, lost);
          begin
            if (delay > 0) wait_ring_cycles(delay - 1);
            pulse_ring_reset();
          end
        join
        wait_ring_cycles(6);
        ring_read(4, P_AZ_ORIGIN, value);
        if (value !== old_value && value !== new_value)
          fail($sformatf("ring reset %0d cycles into a write left %h (old %h, new %h)", delay, value, old_value,
                         new_value));
        ring_write(4, P_AZ_ORIGIN, 16'h0000);
        check_register(4, P_AZ_ORIGIN, 16'h0000, 16'hFFFF, "AZ_ORIGIN after a cut transfer");
      end

      // both resets together at their minimum length from mid-traffic
      traffic_frame(80, 3, 16);
      wait_cycles(rand_range(100, 400));
      fork
        pulse_core_reset();
        pulse_ring_reset();
      join
      ring_probe(CMD_READ, 0, P_STATUS, 16'h0, status, rdata, lost);
      flush_streams();
      wait_init_done();
      restore_after_core_reset(0);
      traffic_frame(40, 3, 16);
      wait_idle(60000);
      final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Test: arithmetic edges
    // ------------------------------------------------------------------------

    // Scales a direction until the model's range code reaches the empty code.
    task automatic range_limit_points(input real azimuth, input real elevation);
      logic [5:0]  row;
      logic [6:0]  col;
      logic [13:0] rc;
      logic [63:0] beat;
      logic [63:0] previous = 0;
      for (real range_m = 130.9; range_m < 131.2; range_m += 0.001) begin
        beat = make_point(azimuth, elevation, range_m);
        if (!model_point(identity_pose(), beat, 16'h0, 16'h8000, 4'd9, 4'd10, row, col, rc)) begin
          group_points.push_back(beat);
          if (previous != 0) group_points.push_back(previous);
          return;
        end
        previous = beat;
      end
    endtask

    task automatic edge_points();
      int big = 32767;
      for (int a = 0; a < 16; a++)
        for (int e = -2; e <= 2; e++) group_points.push_back(make_point(TWO_PI * a / 16.0, 0.7 * e, 12.0));
      for (int sx = -1; sx <= 1; sx++)
        for (int sy = -1; sy <= 1; sy++)
          for (int sz = -1; sz <= 1; sz++) begin
            group_points.push_back(make_xyz(sx * 2500, sy * 2500, sz * 2500));
            group_points.push_back(make_xyz(sx * big, sy * big, sz * big));
          end
      group_points.push_back(make_xyz(-32768, -32768, -32768));
      group_points.push_back(make_xyz(-32768, 0, 0));
      group_points.push_back(make_xyz(-1000, 1, 0));
      group_points.push_back(make_xyz(-1000, -1, 0));
      group_points.push_back(make_xyz(0, 0, 0));
      group_points.push_back(make_xyz(32766, 0, 0));
      group_points.push_back(make_xyz(32764, 0, 0));
      range_limit_points(0.0, 0.0);
      range_limit_points(0.785, 0.52);
      range_limit_points(3.5, -0.9);
      range_limit_points(5.0, 1.4);
    endtask

    // Four knots from segment first on, found by random search, whose first
    // quaternion product F = Q_0 (x) E_1 at fraction u has the raw sum of one
    // component on a given residue modulo 2^16. The two later deltas are zero,
    // so the rotation quaternion equals F.
    task automatic queue_tie_knots(input logic [31:0] first, input int component, input longint residue,
                                   output logic [15:0] u);
      knot_t  knots [4];
      longint quat [4];
      longint map [4];
      longint sum [4];
      longint u2;
      longint u3;
      longint weight;
      real    axis [4];
      real    norm;
      bit     found = 0;
      for (int k = 0; k < 4; k++) knots[k] = '{quat: {48'h0, 16'h4000}, delta: '0, pos: '0};
      for (int tries = 0; tries < 1000000 && !found; tries++) begin
        norm = 0.0;
        for (int i = 0; i < 4; i++) begin
          axis[i] = rand_real(-1.0, 1.0);
          norm += axis[i] * axis[i];
        end
        for (int i = 0; i < 4; i++) knots[0].quat[16*i +: 16] = q14(axis[i] / $sqrt(norm));
        for (int i = 0; i < 3; i++) knots[1].delta[16*i +: 16] = 16'(rand_range(-6000, 6000));
        u = 16'(rand32());
        u2 = model_rnd(longint'(u) * longint'(u), 16);
        u3 = model_rnd(u2 * longint'(u), 16);
        weight = model_basis(1, longint'(u), u2, u3) + model_basis(2, longint'(u), u2, u3)
               + model_basis(3, longint'(u), u2, u3);
        model_exp_map(weight, knots[1].delta, map);
        for (int i = 0; i < 4; i++) quat[i] = model_lane(192'(knots[0].quat), i) <<< 2;
        sum[0] = quat[0] * map[0] - quat[1] * map[1] - quat[2] * map[2] - quat[3] * map[3];
        sum[1] = quat[0] * map[1] + quat[1] * map[0] + quat[2] * map[3] - quat[3] * map[2];
        sum[2] = quat[0] * map[2] - quat[1] * map[3] + quat[2] * map[0] + quat[3] * map[1];
        sum[3] = quat[0] * map[3] + quat[1] * map[2] - quat[2] * map[1] + quat[3] * map[0];
        found = 16'(sum[component] - residue) == 16'h0;
      end
      if (!found) fail($sformatf("no knots found for a rounding step in component %0d", component));
      for (int k = 0; k < 4; k++) begin
        logic [31:0] segment = first + 32'(k);
        knots[k].delta[63:48] = segment[15:0];
        kn_queue.push_back({1'b0, knots[k].quat});
        kn_queue.push_back({1'b0, knots[k].delta});
        kn_queue.push_back({1'b1, knots[k].pos});
      end
    endtask

    // Four knots from segment first on, all with the identity attitude, and the
    // fraction u at which B_j lies nearest below a rounding step. The x
    // positions put the position sum within p_j below its own rounding step,
    // so that B_j one larger moves the translation by one LSB.
    task automatic queue_basis_tie_knots(input logic [31:0] first, input int j, input int sign, output logic [15:0] u);
      knot_t  knots [4];
      longint basis [4];
      longint position [4];
      longint u2;
      longint u3;
      longint residue;
      longint best = -1;
      longint sum;
      int     partner = (j == 1) ? 2 : 1;
      bit     found = 0;
      for (longint value = 0; value < 65536; value++) begin
        u2 = model_rnd(value * value, 16);
        u3 = model_rnd(u2 * value, 16);
        residue = (MODEL_BASIS[j][0] * 65536 + MODEL_BASIS[j][1] * value + MODEL_BASIS[j][2] * u2
                   + MODEL_BASIS[j][3] * u3 + 32768) & 65535;
        if (residue > best) begin
          best = residue;
          u = 16'(value);
        end
      end
      u2 = model_rnd(longint'(u) * longint'(u), 16);
      u3 = model_rnd(u2 * longint'(u), 16);
      for (int k = 0; k < 4; k++) basis[k] = model_basis(k, longint'(u), u2, u3);
      for (int tries = 0; tries < 10000 && !found; tries++) begin
        for (int k = 0; k < 4; k++) position[k] = rand_range(-1500, 1500);
        position[j] = sign * 16000;
        position[partner] -= (basis[j] * position[j]) / basis[partner];
        sum = 32768;
        for (int k = 0; k < 4; k++) sum += basis[k] * position[k];
        found = ((sum + position[j]) >>> 16) != (sum >>> 16);
      end
      if (!found) fail($sformatf("no knot positions found for a rounding step of B%0d", j));
      for (int k = 0; k < 4; k++) begin
        logic [31:0] segment = first + 32'(k);
        knots[k] = '{quat: {48'h0, 16'h4000}, delta: {segment[15:0], 48'h0}, pos: {48'h0, 16'(position[k])}};
        kn_queue.push_back({1'b0, knots[k].quat});
        kn_queue.push_back({1'b0, knots[k].delta});
        kn_queue.push_back({1'b1, knots[k].pos});
      end
    endtask

    task automatic test_edges();
      pose_t       saturating;
      logic [15:0] tie_u [32];
      standard_setup(0.0, 0.0, 0.0);

      // full sphere under an identity pose
      for (int s = 0; s < 4; s++) configure_partition(s, 16'h0000, 16'h8000, 9, 10);
      for (int s = 0; s < 4; s++) begin
        edge_points();
        queue_group(s, stamp(10, 0.5), 1'b1);
        for (int g = 0; g < 4; g++) begin
          random_points(100, 0.05, 140.0);
          queue_group(s, stamp(10, 0.2), g[0]);
        end
        queue_eof(s);
      end
      start_streams();
      wait_idle(60000);
      check_partition_registers();

      // Reference poses that saturate the transform (sensors 0 and 1), and
      // poses of halves that put odd coordinates exactly on a rounding step.
      for (int s = 0; s < 4; s++) begin
        saturating = '0;
        if (s < 2) begin
          for (int i = 0; i < 12; i++) saturating[16*i +: 16] = s[0] ? 16'h8000 : 16'h7FFF;
        end else begin
          for (int i = 0; i < 9; i++) saturating[16*i +: 16] = (rand32() % 3 == 0) ? 16'hE000 : 16'h2000;
          saturating[16*9 +: 16] = 16'(rand_range(-300, 300));
          saturating[16*10 +: 16] = 16'(rand_range(-300, 300));
          saturating[16*11 +: 16] = 16'(rand_range(-300, 300));
        end
        stage_pose(saturating);
        commit_pose(s, 1);
      end
      for (int s = 0; s < 4; s++) begin
        edge_points();
        queue_group(s, stamp(11, 0.5), 1'b0);
        for (int i = 0; i < 200; i++)
          group_points.push_back(make_xyz(2 * rand_range(-1000, 1000) + 1, 2 * rand_range(-1000, 1000) + 1,
                                          2 * rand_range(-1000, 1000) + 1));
        queue_group(s, stamp(12, 0.5), 1'b1);
        queue_eof(s);
      end
      wait_idle(60000);
      check_partition_registers();

      // a narrow window: most cells fall outside the image
      for (int s = 0; s < 4; s++) configure_partition(s, 16'(rand32()), 16'hF800, 6, 5);
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 3; g++) begin
          random_points(150, 0.5, 100.0);
          queue_group(s, stamp(13, 0.5), 1'b1);
        end
        queue_eof(s);
      end
      wait_idle(60000);
      check_partition_registers();

      // Each component of F in turn one step below its rounding half (the raw
      // sums are multiples of 4) and on it, then each basis weight just below
      // its rounding step. Far points show a change of one LSB in the pose.
      stage_pose(identity_pose());
      for (int s = 0; s < 4; s++) begin
        commit_pose(s, 0);
        commit_pose(s, 1);
        configure_partition(s, 16'h0000, 16'h8000, 9, 10);
      end
      top_write(T_KNOT_BASE_LO, 16'd1000);
      top_write(T_KNOT_BASE_HI, 16'd0);
      for (int i = 0; i < 24; i++)
        queue_tie_knots(32'(1000 + 4 * i), i % 4, ((i / 4) % 2 == 0) ? 32764 : 32768, tie_u[i]);
      for (int i = 24; i < 32; i++) queue_basis_tie_knots(32'(1000 + 4 * i), i % 4, (i < 28) ? 1 : -1, tie_u[i]);
      wait_knots_sent(6000);
      for (int i = 0; i < 32; i++) begin
        random_points(24, 50.0, 125.0);
        queue_group(i % 4, (32'(1001 + 4 * i) << k_shift) | (32'(tie_u[i]) << (k_shift - 16)), i[0]);
      end
      for (int s = 0; s < 4; s++) queue_eof(s);
      wait_idle(60000);
      final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    // A run may chain tests with commas between their names
    function automatic void split_test_names();
      int start = 0;
      test_names.delete();
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    endfunction

    // Both resets at their minimum length before the next chained test, which
    // starts with the bring-up, and the stimulus settings as at the start.
    task automatic reset_between_tests();
      flush_streams();
      pt_go = 0;
      kn_gap_pct = 0;
      for (int s = 0; s < 4; s++) begin
        pt_gap_pct[s] = 0;
        im_ready_pct[s] = 100;
        no_stall_check[s] = 0;
        firing_index[s] = 0;
      end
      clear_statistics();
      assert_core_reset();
      assert_ring_reset();
    endtask

    task automatic finish_run();
      $display("ring frames retried: %0d", ring_retries);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    endtask
  endclass

  bench_procedures bench = new();

  // ----------------------------------------------------------------------------
  // Input drivers
  // ----------------------------------------------------------------------------

  // Every input of the design changes here, at the falling edge of its clock.
  // Writes from inside the procedures object would not wake the design's
  // combinational logic in every simulator.
  always @(negedge clk) begin
    if (rst_n == core_reset_request) begin
      rst_n = !core_reset_request;
      if (!rst_n) begin
        core_low_at = cycle;
        core_quiet_reported = 0;
        bench.model_core_reset();
      end else begin
        core_high_at = cycle;
        kn_first_after_reset = -1;
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_in_sof = ring_tx_sof;
    ring_in_data = ring_tx_data;
    if (ring_rst_n == ring_reset_request) begin
      ring_rst_n = !ring_reset_request;
      if (!ring_rst_n) begin
        ring_low_at = ring_cycle;
        ring_quiet_reported = 0;
        for (int node = 0; node < 5; node++) read_since_ring_reset[node] = 0;
      end else begin
        ring_high_at = ring_cycle;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stream drivers and monitors
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (pt_fired[s]) begin
        pt_fired[s] = 0;
        pt_tvalid[s] = 0;
      end
      if (!pt_tvalid[s] && pt_go[s] && pt_queue[s].size() > 0) begin
        if (pt_gap_pct[s] == 0 || bench.rand_range(0, 99) >= pt_gap_pct[s]) begin
          {pt_tlast[s], pt_tdata[s]} = pt_queue[s].pop_front();
          pt_tvalid[s] = 1;
          if (rate_window[s] && rate_first[s] < 0) rate_first[s] = cycle + 1;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (kn_fired) begin
      kn_fired = 0;
      kn_tvalid = 0;
    end
    if (!kn_tvalid && kn_queue.size() > 0) begin
      if (kn_gap_pct == 0 || bench.rand_range(0, 99) >= kn_gap_pct) begin
        {kn_tlast, kn_tdata} = kn_queue.pop_front();
        kn_tvalid = 1;
      end
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++)
      im_tready[s] = (im_ready_pct[s] >= 100) || (bench.rand_range(0, 99) < im_ready_pct[s]);
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    pt_ready_seen = pt_tready;
    kn_ready_seen = kn_tready;
    im_valid_seen = im_tvalid;
    im_last_seen = im_tlast;
    im_user_seen = im_tuser;
    for (int s = 0; s < 4; s++) im_data_seen[s] = im_tdata[s];
    if (bench.core_quiet()) begin
      if ((pt_tready !== 4'h0 || kn_tready !== 1'b0 || im_tvalid !== 4'h0) && !core_quiet_reported) begin
        bench.fail($sformatf("ready or valid output not low in core reset (pt_tready %b kn_tready %b im_tvalid %b)",
                       pt_tready, kn_tready, im_tvalid));
        core_quiet_reported = 1;
      end
    end else if (!bench.core_window()) begin
      if ($isunknown(pt_tready) || $isunknown(kn_tready))
        bench.fail("pt_tready or kn_tready is unknown after reset");
    end
    for (int s = 0; s < 4; s++) bench.monitor_point_stream(s);
    bench.monitor_knot_stream();
    for (int s = 0; s < 4; s++) bench.process_ingress(s);
    for (int s = 0; s < 4; s++) bench.monitor_image_stream(s);
    if (errors >= error_limit) bench.finish_run();
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (bench.ring_quiet()) begin
      if ((ring_out_sof !== 1'b0 || ring_out_data !== 16'h0) && !ring_quiet_reported) begin
        bench.fail($sformatf("ring output not zero in ring reset (sof %b data %h)", ring_out_sof, ring_out_data));
        ring_quiet_reported = 1;
      end
      rx_pending = 0;
    end else if (bench.ring_window()) begin
      rx_pending = 0;
    end else if (rx_pending) begin
      rx_header.push_back(rx_hold);
      rx_data.push_back(ring_out_data);
      rx_pending = 0;
    end else if (ring_out_sof === 1'b1) begin
      rx_hold = ring_out_data;
      rx_pending = 1;
    end else if (ring_out_sof !== 1'b0) begin
      bench.fail("ring_out_sof is unknown");
    end else if (ring_out_data !== 16'h0) begin
      bench.fail($sformatf("idle ring beat returned as %h", ring_out_data));
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 32'h1;
    ring_phase_ns = ring_period_ns * bench.rand_real(0.05, 0.95);
    for (int s = 0; s < 4; s++) begin
      pt_tdata[s] = 64'h0;
      pt_gap_pct[s] = 0;
      pt_accepted[s] = 0;
      im_ready_pct[s] = 100;
      read_index[s] = 0;
      im_hold[s] = 0;
      im_hold_value[s] = 0;
      frame_alt[s] = 0;
      frame_main_errors[s] = 0;
      frame_alt_errors[s] = 0;
      no_stall_check[s] = 0;
      header_cycle[s] = -1;
      firing_index[s] = 0;
    end
    for (int node = 0; node < 5; node++) read_since_ring_reset[node] = 0;
    for (int i = 0; i < 256; i++) knot_store[i] = '0;
    bench.model_core_reset();
    bench.clear_statistics();
    aim_pose = bench.identity_pose();
    if (!model_constants_ok()) bench.fail("reference model constants do not match their definition");

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(WATCHDOG_NS);
        bench.fail("watchdog expired");
        bench.finish_run();
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns", test_name, seed, period_ns,
             ring_period_ns);
    bench.split_test_names();
    foreach (test_names[i]) begin
      if (i > 0) bench.reset_between_tests();
      case (test_names[i])
        "workload":    bench.test_workload();
        "frames":      bench.test_frames();
        "knots":       bench.test_knots();
        "deferred":    bench.test_deferred();
        "held":        bench.test_held();
        "base_stale":  bench.test_base_stale();
        "newest_sign": bench.test_newest_sign();
        "base_rewrite": bench.test_base_rewrite();
        "banks":       bench.test_banks();
        "contention":  bench.test_contention();
        "ring":        bench.test_ring();
        "resets":      bench.test_resets();
        "edges":       bench.test_edges();
        "knot_phases": bench.test_knot_phases();
        "window":      bench.test_window();
        default:       bench.fail($sformatf("unknown test %s", test_names[i]));
      endcase
    end
    bench.finish_run();
  end

endmodule
