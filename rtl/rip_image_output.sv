// ----------------------------------------------------------------------------
// rip_image_output.sv   Readout word queue and image stream register
// ----------------------------------------------------------------------------
module rip_image_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue,
  output logic        space,

  input  logic        push,
  input  logic [63:0] push_word,
  input  logic        push_first,
  input  logic        push_last,

  output logic [63:0] im_tdata,
  output logic        im_tvalid,
  output logic        im_tlast,
  output logic        im_tuser,
  input  logic        im_tready,
  output logic        pop
);

  // A word is counted from issue until it leaves on the stream. Four words are
  // in the update pipeline and one in the stream register when the next issue
  // is decided, so six credits keep one word per cycle while im_tready is high.
  localparam int CREDITS = 6;
  localparam int DEPTH   = CREDITS - 1;

  logic [2:0]       outstanding;
  logic [65:0]      queue [DEPTH];
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] write_slot;
  logic [65:0]      queue_head;
  logic [2:0]       queue_count;

  logic             queue_filled;
  logic             stream_load;
  logic             from_queue;
  logic             bypass;
  logic             queue_push;
  logic [65:0]      stream_next;
  logic             stream_clk;

  assign space = outstanding != 3'(CREDITS);
  assign pop = im_tvalid && im_tready;

  // stream register
  // The data select depends on registered state only, so im_tready reaches
  // the clock gate and the queue counters but none of the 66 data selects.
  assign queue_filled = queue_count != 3'd0;
  assign stream_load = !im_tvalid || im_tready;
  assign from_queue = stream_load && queue_filled;
  assign bypass = stream_load && !queue_filled && push;
  assign queue_push = push && !bypass;

  always_comb begin
    queue_head = 66'd0;
    for (int slot = 0; slot < DEPTH; slot++)
      queue_head = queue_head | ({66{read_slot[slot]}} & queue[slot]);
  end

  assign stream_next = queue_filled ? queue_head : {push_first, push_last, push_word};

  rip_clock_gate u_stream_gate (
    .clk     (clk),
    .enable  (from_queue || bypass || !rst_n),
    .scan_en (scan_en),
    .gclk    (stream_clk)
  );

  // The gate opens in reset so that the stream flags leave it known.
  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      im_tuser <= 1'b0;
      im_tlast <= 1'b0;
    end else begin
      im_tuser <= stream_next[65];
      im_tlast <= stream_next[64];
    end
  end

  always_ff @(posedge stream_clk) begin
    im_tdata <= stream_next[63:0];
  end

  // queue pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      im_tvalid   <= 1'b0;
      read_slot   <= DEPTH'(1);
      write_slot  <= DEPTH'(1);
      queue_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (stream_load)
        im_tvalid <= from_queue || bypass;
      if (from_queue)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      if (queue_push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      case ({queue_push, from_queue})
        2'b10:   queue_count <= queue_count + 3'd1;
        2'b01:   queue_count <= queue_count - 3'd1;
        default: queue_count <= queue_count;
      endcase
      case ({issue, pop})
        2'b10:   outstanding <= outstanding + 3'd1;
        2'b01:   outstanding <= outstanding - 3'd1;
        default: outstanding <= outstanding;
      endcase
    end
  end

  // queue storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [65:0] stored;

    rip_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (queue_push && write_slot[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= {push_first, push_last, push_word};
    end

    assign queue[slot] = stored;
  end

endmodule
