// Table bank slice: one 256x128 macro with its occupancy map, write queue,
// probe match and aging check. A probe reads the macro from the spine's P1
// registers, and in the next cycle (P2) the row is matched against the key,
// taking a newer copy from the write queue where there is one. Decide's
// sets and clears of occupancy bits, with the row word of a park, arrive a
// cycle late as marks, and every read of the map or the queue looks through
// the mark in flight. Parked rows wait in the queue until a cycle without a
// probe, and the aging scan reads a row only when the queue is empty. One stale row at a time is held as a
// pending eviction until decide retires it.

module tre_table_bank #(
    parameter ID = 0
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          test_mode,
    input  wire          scan_en,
    // P1
    input  wire          probe_lo,
    input  wire          probe_hi,
    input  wire [7:0]    probe_row_lo,
    input  wire [7:0]    probe_row_hi,
    // P2
    input  wire [9:0]    key_flow,
    input  wire [21:0]   key_bucket_lo,
    input  wire [21:0]   key_bucket_hi,
    input  wire [15:0]   key_generation,
    input  wire          mark_on_lo,
    input  wire          mark_on_hi,
    output wire          hit_lo,
    output wire          hit_hi,
    output wire [83:0]   data_lo,
    output wire [83:0]   data_hi,
    // decide, one cycle later
    input  wire          mark_valid,
    input  wire          mark_set,
    input  wire [3:0]    mark_bank,
    input  wire [7:0]    mark_row,
    input  wire [125:0]  write_word,
    input  wire [7:0]    lookup_row,
    output wire          lookup_taken,
    output wire          queue_full,
    output wire          queue_empty,
    // aging
    input  wire          scan_request,
    input  wire [7:0]    scan_row,
    input  wire          scan_flush,
    input  wire [15:0]   now,
    input  wire [15:0]   age_limit,
    output wire          scan_done,
    // pending eviction
    output wire          evict_waiting,
    output wire          evict_live,
    output wire          evict_idle,
    output wire [9:0]    evict_flow,
    output wire [15:0]   evict_generation,
    output wire [31:0]   evict_handle,
    output wire [7:0]    evict_row,
    input  wire          evict_take,
    input  wire          retire_valid,
    input  wire [3:0]    retire_bank,
    // BIST
    input  wire          bist_active,
    input  wire          bist_ce,
    input  wire          bist_we,
    input  wire [7:0]    bist_addr,
    input  wire          bist_wbit,
    input  wire          bist_check,
    input  wire          bist_ebit,
    input  wire          bist_clear,
    output wire          bist_fail
);

    localparam [3:0] BANK_ID = ID;
    localparam WORD = 126;

    wire mark_here;
    wire set_here;
    wire retire_here;

    // Local copy of the core reset
    // The core reset reaches every bank a cycle late through this flop,
    // because one reset net along both wings misses the clock. The bank is
    // idle for the whole sweep after a reset, so the extra cycle is unseen.
    reg bank_rst;

    always @(posedge clk) begin
        bank_rst <= rst;
    end

    assign mark_here = mark_valid && (mark_bank == BANK_ID);
    assign set_here = mark_here && mark_set;
    assign retire_here = retire_valid && (retire_bank == BANK_ID);

    // Occupancy map
    // Decide commits one operation a cycle, so a set and a clear never meet.
    reg [255:0] occupied;

    always @(posedge clk) begin
        if (bank_rst) begin
            occupied <= {256{1'b0}};
        end else if (mark_here) begin
            occupied[mark_row] <= mark_set;
        end
    end

    // Occupancy as decide left it, with the mark in flight
    wire lookup_marked;

    assign lookup_marked = mark_here && (mark_row == lookup_row);
    assign lookup_taken = lookup_marked ? mark_set : occupied[lookup_row];

    // Write queue
    // Four slots without order. A park to a row already queued overwrites
    // that slot, so every row is queued at most once and a read needs no
    // age compare. The lowest valid slot drains in a cycle without a probe.
    reg  [3:0]        slot_valid;
    wire [4*8-1:0]    slot_row;
    wire [4*WORD-1:0] slot_word;
    wire [3:0]        slot_match;
    wire [3:0]        slot_free_first;
    wire [3:0]        slot_target;
    wire [3:0]        slot_drain;
    wire              probe_any;
    wire              drain_now;
    wire [7:0]        drain_row;
    wire [WORD-1:0]   drain_word;

    assign probe_any = probe_lo || probe_hi;
    assign drain_now = (|slot_valid) && !probe_any && !bist_active;

    assign slot_free_first[0] = !slot_valid[0];
    assign slot_free_first[1] = !slot_valid[1] && slot_valid[0];
    assign slot_free_first[2] = !slot_valid[2] && (&slot_valid[1:0]);
    assign slot_free_first[3] = !slot_valid[3] && (&slot_valid[2:0]);
    assign slot_target = (|slot_match) ? slot_match : slot_free_first;

    assign slot_drain[0] = slot_valid[0];
    assign slot_drain[1] = slot_valid[1] && !slot_valid[0];
    assign slot_drain[2] = slot_valid[2] && !(|slot_valid[1:0]);
    assign slot_drain[3] = slot_valid[3] && !(|slot_valid[2:0]);

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            reg  [7:0]      row;
            reg  [WORD-1:0] word;
            wire            load;
            wire            gclk;

            assign load = set_here && slot_target[slot];
            assign slot_match[slot] = slot_valid[slot] && (row == mark_row);
            assign slot_row[slot*8 +: 8] = row;
            assign slot_word[slot*WORD +: WORD] = word;

            tre_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                row <= mark_row;
                word <= write_word;
            end

            // A park merging into the slot that drains now keeps it queued
            always @(posedge clk) begin
                if (bank_rst) begin
                    slot_valid[slot] <= 1'b0;
                end else if (load) begin
                    slot_valid[slot] <= 1'b1;
                end else if (drain_now && slot_drain[slot]) begin
                    slot_valid[slot] <= 1'b0;
                end
            end
        end
    endgenerate

    assign drain_row = ({8{slot_drain[0]}} & slot_row[7:0]) |
                       ({8{slot_drain[1]}} & slot_row[15:8]) |
                       ({8{slot_drain[2]}} & slot_row[23:16]) |
                       ({8{slot_drain[3]}} & slot_row[31:24]);
    assign drain_word = ({WORD{slot_drain[0]}} & slot_word[WORD-1:0]) |
                        ({WORD{slot_drain[1]}} & slot_word[2*WORD-1:WORD]) |
                        ({WORD{slot_drain[2]}} & slot_word[3*WORD-1:2*WORD]) |
                        ({WORD{slot_drain[3]}} & slot_word[4*WORD-1:3*WORD]);

    // A row word on its way in counts as an entry when it takes a new slot
    wire [2:0] entries;

    assign entries = {2'b00, slot_valid[0]} + {2'b00, slot_valid[1]} +
                     {2'b00, slot_valid[2]} + {2'b00, slot_valid[3]} +
                     {2'b00, set_here && !(|slot_match)};
    assign queue_full = entries >= 3'd4;
    assign queue_empty = !(|slot_valid) && !set_here;

`ifndef SYNTHESIS
    // Checks wait for the first reset, since a simulation may start from any state
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (bank_rst) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && !bank_rst) begin
            assert (!(set_here && (&slot_valid) && !(|slot_match)));
        end
    end
`endif

    // Macro port
    reg        pending_wait;
    reg        pending_issued;
    reg        scan_read;
    wire       scan_now;
    wire [7:0] macro_addr;
    wire       macro_ce;
    wire [127:0] rdata;

    assign scan_now = scan_request && !probe_any && queue_empty && !pending_wait &&
                      !pending_issued && !scan_read && !bist_active;
    assign macro_ce = probe_any || drain_now || scan_now;
    assign macro_addr = probe_lo ? probe_row_lo :
                        probe_hi ? probe_row_hi :
                        drain_now ? drain_row : scan_row;

    tre_sram_256x128 u_sram (
        .clk         (clk),
        .rst         (bank_rst),
        .test_mode   (test_mode),
        .ce          (macro_ce),
        .we          (drain_now),
        .addr        (macro_addr),
        .wdata       ({2'b00, drain_word}),
        .rdata       (rdata),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_check  (bist_check),
        .bist_ebit   (bist_ebit),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail)
    );

    assign scan_done = scan_now;

    // Read tracking
    reg       read_lo;
    reg       read_hi;
    reg [7:0] read_row;

    always @(posedge clk) begin
        if (bank_rst) begin
            read_lo <= 1'b0;
            read_hi <= 1'b0;
            scan_read <= 1'b0;
        end else begin
            read_lo <= probe_lo;
            read_hi <= probe_hi && !probe_lo;
            scan_read <= scan_now;
        end
    end

    always @(posedge clk) begin
        read_row <= macro_addr;
    end

    // Queue lookup for the next cycle's read
    // The slots are compared with the read address in the cycle of the
    // read, as they will stand after this edge, so P2 selects the queued
    // row word from flops and no row compare precedes the key match.
    reg  [3:0] read_queued;
    reg        read_in_queue;
    wire [3:0] slot_next_valid;
    wire [3:0] slot_next_match;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_lookup
            wire [7:0] next_row;

            assign slot_next_valid[index] = (set_here && slot_target[index]) ||
                                            (slot_valid[index] && !(drain_now && slot_drain[index]));
            assign next_row = (set_here && slot_target[index]) ? mark_row : slot_row[index*8 +: 8];
            assign slot_next_match[index] = slot_next_valid[index] && (next_row == macro_addr);
        end
    endgenerate

    always @(posedge clk) begin
        if (bank_rst) begin
            read_queued <= 4'd0;
            read_in_queue <= 1'b0;
        end else begin
            read_queued <= slot_next_match;
            read_in_queue <= |slot_next_match;
        end
    end

    // P2 match
    // For a probe read the spine says whether the mark in flight names the
    // row read, so only an aging read compares the mark's row here.
    wire              probe_marked;
    wire              scan_marked;
    wire              read_occupied;
    wire              write_match;
    wire [3:0]        queued_match;
    wire [WORD-1:0]   queued_word;
    wire [WORD-1:0]   stored_word;
    wire [WORD-1:0]   row_word;
    wire [21:0]       key_bucket;
    wire              stored_match;
    wire              written_match;
    wire              key_match;
    wire              hit;
    wire [83:0]       hit_data;

    assign probe_marked = mark_valid && ((read_lo && mark_on_lo) || (read_hi && mark_on_hi));
    assign scan_marked = mark_here && (mark_row == read_row);
    assign read_occupied = probe_marked ? mark_set : occupied[read_row];

    assign queued_match = read_queued;
    assign write_match = probe_marked && mark_set;
    assign queued_word = ({WORD{queued_match[0]}} & slot_word[WORD-1:0]) |
                         ({WORD{queued_match[1]}} & slot_word[2*WORD-1:WORD]) |
                         ({WORD{queued_match[2]}} & slot_word[3*WORD-1:2*WORD]) |
                         ({WORD{queued_match[3]}} & slot_word[4*WORD-1:3*WORD]);
    assign stored_word = read_in_queue ? queued_word : rdata[WORD-1:0];
    assign row_word = write_match ? write_word : stored_word;

    // Row word: flow [9:0], seq [41:10], length [55:42], handle [87:56],
    // flags [93:88], stamp [109:94], generation [125:110]
    assign key_bucket = read_lo ? key_bucket_lo : key_bucket_hi;
    // The park in flight is matched apart, so its late select picks one bit
    assign stored_match = (stored_word[9:0] == key_flow) && (stored_word[41:20] == key_bucket) &&
                          (stored_word[125:110] == key_generation);
    assign written_match = (write_word[9:0] == key_flow) && (write_word[41:20] == key_bucket) &&
                           (write_word[125:110] == key_generation);
    assign key_match = write_match ? written_match : stored_match;
    assign hit = read_occupied && key_match;
    assign hit_data = {row_word[93:88], row_word[87:56], row_word[55:42], row_word[41:10]};

`ifndef SYNTHESIS
    // Both flags stand for the compares that they replace
    always @(posedge clk) begin
        if (reset_seen && !bank_rst) begin
            if (read_lo || read_hi) begin
                assert (probe_marked == (mark_here && (mark_row == read_row)));
            end
            assert (read_queued[0] == (slot_valid[0] && (slot_row[7:0] == read_row)));
            assert (read_queued[1] == (slot_valid[1] && (slot_row[15:8] == read_row)));
            assert (read_queued[2] == (slot_valid[2] && (slot_row[23:16] == read_row)));
            assert (read_queued[3] == (slot_valid[3] && (slot_row[31:24] == read_row)));
        end
    end
`endif

    assign hit_lo = read_lo && hit;
    assign hit_hi = read_hi && hit;
    assign data_lo = {84{read_lo}} & hit_data;
    assign data_hi = {84{read_hi}} & hit_data;

    // Aging check
    // A mark of the scanned row in the check cycle comes from decide's
    // commit in the read cycle, which makes the macro data stale, so the
    // check is dropped. A commit in the check cycle itself arrives as a mark
    // of the pending row in the next cycle and takes its live bit.
    wire [15:0] age;
    wire        stale;

    assign age = now - rdata[109:94];
    assign stale = scan_read && occupied[read_row] && (scan_flush || (age >= age_limit)) && !scan_marked;

    // Pending eviction
    reg        pending_live;
    reg [7:0]  pending_row;
    reg [9:0]  pending_flow;
    reg [15:0] pending_generation;
    reg [31:0] pending_handle;
    wire       pending_touched;

    assign pending_touched = mark_here && (mark_row == pending_row);

    always @(posedge clk) begin
        if (bank_rst) begin
            pending_wait <= 1'b0;
            pending_issued <= 1'b0;
            pending_live <= 1'b0;
        end else begin
            if (stale) begin
                pending_wait <= 1'b1;
                pending_live <= 1'b1;
            end else if (pending_wait && evict_take) begin
                pending_wait <= 1'b0;
                pending_issued <= 1'b1;
                pending_live <= pending_live && !pending_touched;
            end else if (pending_wait && pending_touched) begin
                pending_wait <= 1'b0;
                pending_live <= 1'b0;
            end else if (pending_issued && retire_here) begin
                pending_issued <= 1'b0;
                pending_live <= 1'b0;
            end else if (pending_touched) begin
                pending_live <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (stale) begin
            pending_row <= read_row;
            pending_flow <= rdata[9:0];
            pending_generation <= rdata[125:110];
            pending_handle <= rdata[87:56];
        end
    end

    assign evict_waiting = pending_wait;
    assign evict_live = pending_live && !pending_touched;
    assign evict_idle = !pending_wait && !pending_issued;
    assign evict_flow = pending_flow;
    assign evict_generation = pending_generation;
    assign evict_handle = pending_handle;
    assign evict_row = pending_row;

endmodule
