// ----------------------------------------------------------------------------
// reset_x_tb.sv   Control outputs known after minimum-length resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD       = 0.938;
  localparam real RING_PERIOD       = 10.0;
  localparam real RING_PHASE        = 2.7;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES      = 600;
  localparam int  SHOW_LIMIT        = 8;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // ring_clk is asynchronous to clk, so it starts off phase
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [15:0] ring_in_data;
  logic        ring_in_sof;
  wire  [15:0] ring_out_data;
  wire         ring_out_sof;

`ifdef RESET_X_TOP
  localparam int CORE_CONTROLS = 17;

  logic [63:0] kn_tdata;
  logic        kn_tvalid;
  logic        kn_tlast;
  wire         kn_tready;
  logic [63:0] pt0_tdata, pt1_tdata, pt2_tdata, pt3_tdata;
  logic        pt0_tvalid, pt1_tvalid, pt2_tvalid, pt3_tvalid;
  logic        pt0_tlast, pt1_tlast, pt2_tlast, pt3_tlast;
  wire         pt0_tready, pt1_tready, pt2_tready, pt3_tready;
  wire  [63:0] im0_tdata, im1_tdata, im2_tdata, im3_tdata;
  wire         im0_tvalid, im1_tvalid, im2_tvalid, im3_tvalid;
  wire         im0_tlast, im1_tlast, im2_tlast, im3_tlast;
  wire         im0_tuser, im1_tuser, im2_tuser, im3_tuser;
  logic        im0_tready, im1_tready, im2_tready, im3_tready;

  rip_top dut (.*);

  wire [CORE_CONTROLS-1:0] core_controls = {
    kn_tready,
    pt0_tready, pt1_tready, pt2_tready, pt3_tready,
    im0_tvalid, im1_tvalid, im2_tvalid, im3_tvalid,
    im0_tlast, im1_tlast, im2_tlast, im3_tlast,
    im0_tuser, im1_tuser, im2_tuser, im3_tuser
  };

  string core_names [CORE_CONTROLS] = '{
    "kn_tready",
    "pt0_tready", "pt1_tready", "pt2_tready", "pt3_tready",
    "im0_tvalid", "im1_tvalid", "im2_tvalid", "im3_tvalid",
    "im0_tlast", "im1_tlast", "im2_tlast", "im3_tlast",
    "im0_tuser", "im1_tuser", "im2_tuser", "im3_tuser"
  };

  task automatic idle_inputs();
    kn_tdata = 'x;
    kn_tvalid = 1'b0;
    kn_tlast = 1'bx;
    {pt0_tdata, pt1_tdata, pt2_tdata, pt3_tdata} = 'x;
    {pt0_tvalid, pt1_tvalid, pt2_tvalid, pt3_tvalid} = '0;
    {pt0_tlast, pt1_tlast, pt2_tlast, pt3_tlast} = 'x;
    {im0_tready, im1_tready, im2_tready, im3_tready} = '1;
  endtask
`else
  localparam int CORE_CONTROLS = 5;

  logic [63:0]  pt_tdata;
  logic         pt_tvalid;
  logic         pt_tlast;
  wire          pt_tready;
  wire  [63:0]  im_tdata;
  wire          im_tvalid;
  wire          im_tlast;
  wire          im_tuser;
  logic         im_tready;
  wire          preq_valid;
  wire  [31:0]  preq_time;
  wire          preq_frame;
  logic         pose_valid;
  logic [191:0] pose_data;

  rip_part dut (.*);

  wire [CORE_CONTROLS-1:0] core_controls = {pt_tready, im_tvalid, im_tlast, im_tuser, preq_valid};

  string core_names [CORE_CONTROLS] = '{"pt_tready", "im_tvalid", "im_tlast", "im_tuser", "preq_valid"};

  task automatic idle_inputs();
    pt_tdata = 'x;
    pt_tvalid = 1'b0;
    pt_tlast = 1'bx;
    im_tready = 1'b1;
    pose_valid = 1'b0;
    pose_data = 'x;
  endtask
`endif

  // ----------------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------------

  bit checking = 1'b0;
  int core_unknown [CORE_CONTROLS];
  int ring_unknown = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int shown = 0;

  // core_names[0] is the top bit of core_controls
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(core_controls[CORE_CONTROLS-1-index])) begin
          core_unknown[index]++;
          if (shown < SHOW_LIMIT) begin
            $display("%0.3f ns: %s is %b", $realtime, core_names[index], core_controls[CORE_CONTROLS-1-index]);
            shown++;
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_sof)) begin
        ring_unknown++;
        if (shown < SHOW_LIMIT) begin
          $display("%0.3f ns: ring_out_sof is %b", $realtime, ring_out_sof);
          shown++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Reset sequence
  // ----------------------------------------------------------------------------

  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  initial begin
    bit unknown_at_start;
    int failures;

    for (int index = 0; index < CORE_CONTROLS; index++)
      core_unknown[index] = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in_data = 'x;
    ring_in_sof = 1'b0;
    idle_inputs();

    // A four-state start leaves the registered outputs unknown before any edge
    #(CORE_PERIOD / 4);
    unknown_at_start = $isunknown(core_controls) || $isunknown(ring_out_sof);

    // Each reset is held for exactly its minimum length, and rst_n also for
    // four ring_clk cycles
    fork
      begin
        wait (ring_edges >= RING_RESET_CYCLES);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        wait (core_edges >= CORE_RESET_CYCLES && ring_edges >= RING_RESET_CYCLES);
        @(negedge clk);
      end
    join
    $display("%0.3f ns: minimum lengths reached after %0d clk and %0d ring_clk cycles", $realtime, core_edges, ring_edges);
    checking = 1'b1;
    rst_n = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    // ----------------------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------------------

    failures = 0;
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      $display("%s unknown in %0d of %0d clk cycles", core_names[index], core_unknown[index], core_samples);
      if (core_unknown[index] != 0)
        failures++;
    end
    $display("%s unknown in %0d of %0d ring_clk cycles", "ring_out_sof", ring_unknown, ring_samples);
    if (ring_unknown != 0)
      failures++;

    if (core_samples == 0 || ring_samples == 0) begin
      $display("RESET X FAIL: no samples taken");
    end else if (!unknown_at_start) begin
      $display("RESET X FAIL: no control output was unknown at the start, so the run was not four-state");
    end else if (failures != 0) begin
      $display("RESET X FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
