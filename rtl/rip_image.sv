// ----------------------------------------------------------------------------
// rip_image.sv   Keep-nearest range image in eight banks
// ----------------------------------------------------------------------------
module rip_image (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cell_valid,
  input  logic        cell_marker,
  input  logic [2:0]  cell_bank,
  input  logic [7:0]  cell_addr,
  input  logic [3:0]  cell_hit,
  input  logic [13:0] cell_range,
  input  logic        cell_live,
  output logic        stall,

  output logic        init_done,
  output logic        readout_active,
  output logic        image_parity,
  output logic        frame_done,

  output logic [63:0] im_tdata,
  output logic        im_tvalid,
  output logic        im_tlast,
  output logic        im_tuser,
  input  logic        im_tready
);

  typedef struct packed {
    logic        marker;
    logic [2:0]  bank;
    logic [7:0]  addr;
    logic [3:0]  hit;
    logic [13:0] range;
    logic        live;
  } point_t;

  typedef struct packed {
    logic [2:0]  bank;
    logic [7:0]  addr;
  } location_t;

  typedef struct packed {
    location_t   location;
    logic [3:0]  hit;
    logic [13:0] range;
    logic        live;
    logic        alloc;
    logic        readout;
    logic        first;
    logic        last;
  } item_t;

  // ---------------------------------------------------------------------------
  // Init pass
  // ---------------------------------------------------------------------------
  logic       init_active;
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr   <= 8'd0;
    end else if (init_active) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'hFF)
        init_active <= 1'b0;
    end
  end

  assign init_done = !init_active;

  // ---------------------------------------------------------------------------
  // Input skid
  // ---------------------------------------------------------------------------
  logic [1:0] skid_count;
  point_t     skid_head;
  point_t     skid_tail;
  point_t     incoming_point;
  logic       incoming;
  logic       point_from_skid;
  point_t     point;
  logic       point_valid;
  logic       point_taken;
  logic       skid_push;
  logic       skid_pop;
  logic [1:0] skid_count_next;
  logic       skid_head_load;
  logic       skid_tail_load;
  logic       skid_head_clk;
  logic       skid_tail_clk;

  assign incoming = cell_valid && !stall;
  assign incoming_point = '{marker: cell_marker, bank: cell_bank, addr: cell_addr, hit: cell_hit,
                            range: cell_range, live: cell_live};
  assign point_from_skid = skid_count != 2'd0;
  assign point = point_from_skid ? skid_head : incoming_point;
  assign point_valid = point_from_skid || incoming;

  assign skid_pop = point_from_skid && point_taken;
  assign skid_push = incoming && !(!point_from_skid && point_taken);
  always_comb begin
    case ({skid_push, skid_pop})
      2'b10:   skid_count_next = skid_count + 2'd1;
      2'b01:   skid_count_next = skid_count - 2'd1;
      default: skid_count_next = skid_count;
    endcase
  end
  assign skid_head_load = (skid_count == 2'd0 && skid_push) || (skid_count == 2'd1 && skid_pop && skid_push)
                        || (skid_count == 2'd2 && skid_pop);
  assign skid_tail_load = skid_count == 2'd1 && skid_push && !skid_pop;

  // The stall goes high when both skid entries will be full, so the one point
  // accepted in the cycle it is decided still has a place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      stall      <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      stall      <= skid_count_next == 2'd2;
    end
  end

  rip_clock_gate u_skid_head_gate (
    .clk     (clk),
    .enable  (skid_head_load),
    .scan_en (scan_en),
    .gclk    (skid_head_clk)
  );

  rip_clock_gate u_skid_tail_gate (
    .clk     (clk),
    .enable  (skid_tail_load),
    .scan_en (scan_en),
    .gclk    (skid_tail_clk)
  );

  always_ff @(posedge skid_head_clk) begin
    skid_head <= skid_count == 2'd2 ? skid_tail : incoming_point;
  end

  always_ff @(posedge skid_tail_clk) begin
    skid_tail <= incoming_point;
  end

  // ---------------------------------------------------------------------------
  // Readout sequence
  // ---------------------------------------------------------------------------
  logic [11:0] readout_word;
  logic [5:0]  readout_row;
  logic [4:0]  readout_column;
  logic        readout_issue;
  logic        output_space;
  item_t       readout_item;
  logic        frame_end;
  logic        output_pop;

  assign readout_row = readout_word[10:5];
  assign readout_column = readout_word[4:0];
  assign readout_issue = readout_active && !readout_word[11] && output_space;

  // Readout is a merge of an empty cell into all four cells of a word, which
  // shows stale cells as empty and leaves current cells as stored.
  assign readout_item = '{location: '{bank: readout_row[2:0] + readout_column[2:0],
                                      addr: {readout_row, readout_column[4:3]}},
                          hit: 4'b1111, range: 14'h3FFF, live: 1'b0, alloc: 1'b0, readout: 1'b1,
                          first: readout_word[10:0] == 11'd0, last: readout_word[10:0] == 11'h7FF};

  assign frame_end = output_pop && im_tlast;

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------
  logic        access_valid;
  item_t       access_item;
  logic        access_refresh;
  logic [63:0] access_word;
  logic        data_valid;
  item_t       data_item;
  logic        data_refresh;
  logic        data_younger;
  logic [63:0] data_word;
  logic        merge_valid;
  item_t       merge_item;
  logic        merge_younger;
  logic [3:0]  merge_forward;
  logic [63:0] merge_word;
  logic        result_valid;
  location_t   result_location;
  logic        result_alloc;
  logic        result_readout;
  logic        result_first;
  logic        result_last;
  logic        result_younger;
  logic        result_buffered;
  logic [63:0] result_word;
  logic [63:0] forward_word;

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  logic        lookup_valid;
  item_t       lookup_item;
  item_t       lookup_entry;
  logic        match_access;
  logic        match_data;
  logic        match_merge;
  logic        match_result;
  logic        lookup_buffered;
  logic        lookup_full;
  logic        lookup_alloc;
  logic        lookup_enter;
  logic        lookup_read;
  logic [63:0] lookup_word;
  logic [63:0] buffered_word;
  logic        pipeline_idle;
  logic        marker_start;

  logic [7:0]  bank_select;
  logic [7:0]  bank_read;
  logic [7:0]  bank_claim;
  logic [7:0]  bank_hit;
  logic [63:0] bank_word [8];
  logic [7:0]  bank_full;
  logic [7:0]  bank_empty;
  logic [7:0]  bank_through;
  logic [7:0]  bank_result;

  assign lookup_valid = readout_active ? readout_issue : point_valid && !point.marker && !init_active;
  assign lookup_item = readout_active ? readout_item
                     : '{location: '{bank: point.bank, addr: point.addr}, hit: point.hit, range: point.range,
                         live: point.live, alloc: 1'b0, readout: 1'b0, first: 1'b0, last: 1'b0};

  assign match_access = access_valid && access_item.location == lookup_item.location;
  assign match_data = data_valid && data_item.location == lookup_item.location;
  assign match_merge = merge_valid && merge_item.location == lookup_item.location;
  assign match_result = result_valid && result_buffered && result_location == lookup_item.location;

  assign lookup_buffered = |bank_hit;
  assign lookup_full = bank_full[lookup_item.location.bank];

  // A point whose word is neither in flight nor buffered reads its bank and
  // reserves a buffer entry. It waits while both entries of the bank are taken.
  assign lookup_alloc = !(match_access || match_data || match_merge || match_result || lookup_buffered);
  assign lookup_enter = lookup_valid && !(lookup_alloc && lookup_full);
  assign lookup_read = lookup_enter && lookup_alloc;

  always_comb begin
    buffered_word = 64'd0;
    for (int bank = 0; bank < 8; bank++)
      buffered_word = buffered_word | bank_word[bank];
  end

  assign lookup_word = match_result ? result_word : buffered_word;

  // end-of-frame marker
  assign pipeline_idle = !access_valid && !data_valid && !merge_valid && !result_valid && &bank_empty;
  assign marker_start = !readout_active && !init_active && point_valid && point.marker && pipeline_idle;
  assign point_taken = !readout_active && (point.marker ? marker_start : lookup_enter);

  // ---------------------------------------------------------------------------
  // Access stage
  // ---------------------------------------------------------------------------
  logic access_clk;

  rip_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (lookup_enter),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_comb begin
    lookup_entry = lookup_item;
    lookup_entry.alloc = lookup_alloc;
  end

  always_ff @(posedge access_clk) begin
    access_item    <= lookup_entry;
    access_refresh <= match_merge;
    access_word    <= lookup_word;
  end

  // ---------------------------------------------------------------------------
  // Data stage
  // ---------------------------------------------------------------------------
  logic data_clk;

  rip_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (access_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // Every earlier merge to the word passes the result register once while a
  // later point is between lookup and merge, and overwrites its copy there.
  // The refresh flags compare with the merge stage a cycle ahead, so these
  // 64-bit selects come from flops.
  always_ff @(posedge data_clk) begin
    data_item    <= access_item;
    data_refresh <= merge_valid && merge_item.location == access_item.location;
    data_younger <= lookup_valid && match_access;
    data_word    <= access_refresh ? result_word : access_word;
  end

  // ---------------------------------------------------------------------------
  // Merge stage
  // ---------------------------------------------------------------------------
  logic [63:0] sram_rdata [8];
  logic [63:0] bank_data;
  logic        merge_clk;
  logic [63:0] merge_base;
  logic [63:0] merge_result;
  logic        merge_younger_now;
  logic        through;

  assign bank_data = sram_rdata[data_item.location.bank];

  rip_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (data_valid),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_item    <= data_item;
    merge_younger <= data_younger || (lookup_valid && match_data);
    merge_forward <= {4{merge_valid && merge_item.location == data_item.location}};
    if (data_refresh)
      merge_word <= result_word;
    else if (data_item.alloc)
      merge_word <= bank_data;
    else
      merge_word <= data_word;
  end

  // Dependency loop: the forward select is registered, so the path from the
  // forward register back into it is one 2:1 select, one range compare per
  // cell and the cell select. The forward register is a copy of the result
  // register that feeds nothing else, and each cell has its own copy of the
  // forward select, which keeps the loads off the loop.
  for (genvar index = 0; index < 4; index++) begin : g_forward
    assign merge_base[16*index +: 16] = merge_forward[index] ? forward_word[16*index +: 16] : merge_word[16*index +: 16];
  end

  rip_image_merge u_merge (
    .old_word   (merge_base),
    .hit        (merge_item.hit),
    .parity     (image_parity),
    .live       (merge_item.live),
    .range_code (merge_item.range),
    .new_word   (merge_result)
  );

  // A new word with no later point behind it goes straight to its bank in the
  // next cycle when no lookup claims that bank, and takes no buffer entry.
  assign merge_younger_now = merge_younger || (lookup_valid && match_merge);
  assign through = merge_valid && merge_item.alloc && !merge_younger_now && !bank_claim[merge_item.location.bank];

  // ---------------------------------------------------------------------------
  // Result stage
  // ---------------------------------------------------------------------------
  logic result_clk;
  logic result_younger_now;

  rip_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (merge_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_location <= merge_item.location;
    result_alloc    <= merge_item.alloc;
    result_readout  <= merge_item.readout;
    result_first    <= merge_item.first;
    result_last     <= merge_item.last;
    result_younger  <= merge_younger_now;
    result_buffered <= !through;
    result_word     <= merge_result;
    forward_word    <= merge_result;
  end

  assign result_younger_now = result_younger || (lookup_valid && match_result);

  // stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
      merge_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      access_valid <= lookup_enter;
      data_valid   <= access_valid;
      merge_valid  <= data_valid;
      result_valid <= merge_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic        sram_ce    [8];
  logic        sram_we    [8];
  logic [7:0]  sram_addr  [8];
  logic [63:0] sram_wdata [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_select[bank] = lookup_valid && lookup_item.location.bank == 3'(bank);
    assign bank_read[bank] = lookup_read && lookup_item.location.bank == 3'(bank);
    assign bank_claim[bank] = bank_select[bank] && !bank_full[bank];
    assign bank_through[bank] = through && merge_item.location.bank == 3'(bank);
    assign bank_result[bank] = result_valid && result_buffered && result_location.bank == 3'(bank);

    rip_image_buffer u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .lookup_select  (bank_select[bank]),
      .lookup_addr    (lookup_item.location.addr),
      .lookup_read    (bank_read[bank]),
      .lookup_claim   (bank_claim[bank]),
      .lookup_hit     (bank_hit[bank]),
      .lookup_word    (bank_word[bank]),
      .full           (bank_full[bank]),
      .empty          (bank_empty[bank]),
      .through        (bank_through[bank]),
      .result_write   (bank_result[bank]),
      .result_alloc   (result_alloc),
      .result_younger (result_younger_now),
      .result_addr    (result_location.addr),
      .result_word    (result_word),
      .access_addr    (access_item.location.addr),
      .init_active    (init_active),
      .init_addr      (init_addr),
      .sram_ce        (sram_ce[bank]),
      .sram_we        (sram_we[bank]),
      .sram_addr      (sram_addr[bank]),
      .sram_wdata     (sram_wdata[bank])
    );
  end

  rip_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  rip_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  rip_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  rip_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  rip_sram_256x64 u_bank4 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

  rip_sram_256x64 u_bank5 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (sram_wdata[5]),
    .rdata (sram_rdata[5])
  );

  rip_sram_256x64 u_bank6 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[6]),
    .wdata (sram_wdata[6]),
    .rdata (sram_rdata[6])
  );

  rip_sram_256x64 u_bank7 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[7]),
    .wdata (sram_wdata[7]),
    .rdata (sram_rdata[7])
  );

  // ---------------------------------------------------------------------------
  // Readout stream
  // ---------------------------------------------------------------------------
  rip_image_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .issue      (readout_active && lookup_enter),
    .space      (output_space),
    .push       (result_valid && result_readout),
    .push_word  (result_word),
    .push_first (result_first),
    .push_last  (result_last),
    .im_tdata   (im_tdata),
    .im_tvalid  (im_tvalid),
    .im_tlast   (im_tlast),
    .im_tuser   (im_tuser),
    .im_tready  (im_tready),
    .pop        (output_pop)
  );

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_word   <= 12'd0;
      image_parity   <= 1'b0;
      frame_done     <= 1'b0;
    end else begin
      if (marker_start) begin
        readout_active <= 1'b1;
        readout_word   <= 12'd0;
      end else if (readout_active && lookup_enter) begin
        readout_word <= readout_word + 12'd1;
      end
      if (frame_end) begin
        readout_active <= 1'b0;
        image_parity   <= !image_parity;
      end
      frame_done <= frame_end;
    end
  end

endmodule
