// ----------------------------------------------------------------------------
// rip_image_buffer.sv   Two-entry write buffer and port of one bank
// ----------------------------------------------------------------------------
module rip_image_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_select,
  input  logic [7:0]  lookup_addr,
  input  logic        lookup_read,
  input  logic        lookup_claim,
  output logic        lookup_hit,
  output logic [63:0] lookup_word,
  output logic        full,
  output logic        empty,

  input  logic        through,
  input  logic        result_write,
  input  logic        result_alloc,
  input  logic        result_younger,
  input  logic [7:0]  result_addr,
  input  logic [63:0] result_word,
  input  logic [7:0]  access_addr,

  input  logic        init_active,
  input  logic [7:0]  init_addr,

  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata
);

  localparam logic [63:0] INIT_WORD = {4{16'hBFFF}};

  logic [1:0]  entry_valid;
  logic [1:0]  entry_pinned;
  logic [7:0]  entry_addr [2];
  logic [63:0] entry_word [2];
  logic [1:0]  reserved;

  logic [1:0]  entry_hit;
  logic [1:0]  result_match;
  logic [1:0]  entry_target;
  logic [1:0]  valid_after_write;
  logic [1:0]  pinned_after_write;
  logic        port_free;
  logic [1:0]  drain;
  logic        release_slot;

  logic        port_ce;
  logic        port_we;
  logic        select_access;
  logic        select_result;
  logic [1:0]  select_entry;

  // lookup against the entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_hit
    assign entry_hit[entry] = lookup_select && entry_valid[entry] && entry_addr[entry] == lookup_addr;
  end

  assign lookup_hit = |entry_hit;
  assign lookup_word = ({64{entry_hit[0]}} & entry_word[0]) | ({64{entry_hit[1]}} & entry_word[1]);
  assign full = reserved == 2'd2;
  assign empty = reserved == 2'd0;

  // merge result into an entry
  // A new word takes the first free entry. The reservation taken at lookup
  // guarantees that one is free, so entry 1 is used only when entry 0 is valid.
  for (genvar entry = 0; entry < 2; entry++) begin : g_match
    assign result_match[entry] = entry_valid[entry] && entry_addr[entry] == result_addr;
  end

  assign entry_target[0] = result_write && (result_alloc ? !entry_valid[0] : result_match[0]);
  assign entry_target[1] = result_write && (result_alloc ? entry_valid[0] : result_match[1]);

  // An entry stays pinned while a later point to its word is in flight, because
  // that point will write the entry again and has no reservation of its own.
  for (genvar entry = 0; entry < 2; entry++) begin : g_state
    assign valid_after_write[entry] = entry_valid[entry] || entry_target[entry];
    assign pinned_after_write[entry] = entry_target[entry] ? result_younger : entry_pinned[entry] || entry_hit[entry];
  end

  // drain when the port is free
  // The claim stands for the lookup read without its in-flight compares, to
  // keep them off this path. A lookup that claims the port and does not read
  // only costs a drain cycle.
  assign port_free = !lookup_claim && !through;
  assign drain[0] = port_free && valid_after_write[0] && !pinned_after_write[0];
  assign drain[1] = port_free && valid_after_write[1] && !pinned_after_write[1] && !drain[0];
  assign release_slot = through || drain[0] || drain[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= 2'b00;
      entry_pinned <= 2'b00;
      reserved     <= 2'd0;
    end else begin
      entry_valid  <= valid_after_write & ~drain;
      entry_pinned <= pinned_after_write & valid_after_write & ~drain;
      if (lookup_read)
        reserved <= reserved + 2'd1;
      else if (release_slot)
        reserved <= reserved - 2'd1;
    end
  end

  // entry storage
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  stored_addr;
    logic [63:0] stored_word;

    rip_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_target[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_addr <= result_addr;
      stored_word <= result_word;
    end

    assign entry_addr[entry] = stored_addr;
    assign entry_word[entry] = stored_word;
  end

  // port control for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce       <= 1'b0;
      port_we       <= 1'b0;
      select_access <= 1'b0;
      select_result <= 1'b0;
      select_entry  <= 2'b00;
    end else begin
      port_ce       <= lookup_read || release_slot;
      port_we       <= release_slot;
      select_access <= lookup_read;
      select_result <= through;
      select_entry  <= drain;
    end
  end

  // SRAM inputs
  // Every source below is a flop and every select is registered, so the macro
  // sees one AND-OR level after the flops. A drained entry is freed in the
  // cycle the drain is decided. A new word can be written into it no earlier
  // than the edge at which the bank takes the old one.
  assign sram_ce = init_active || port_ce;
  assign sram_we = init_active || port_we;
  assign sram_addr = init_active ? init_addr
                   : ({8{select_access}} & access_addr)
                   | ({8{select_result}} & result_addr)
                   | ({8{select_entry[0]}} & entry_addr[0])
                   | ({8{select_entry[1]}} & entry_addr[1]);
  assign sram_wdata = init_active ? INIT_WORD
                    : ({64{select_result}} & result_word)
                    | ({64{select_entry[0]}} & entry_word[0])
                    | ({64{select_entry[1]}} & entry_word[1]);

endmodule
