// Flow-context store: four 256x64 macros, flow[1:0] selecting the macro and
// flow[9:2] the row, each with a four-slot write queue. The registered commit
// from decide enters its queue, merging into the slot of its flow if there
// is one, and a slot drains in any cycle in which S1 does not read its
// macro. After reset, and when asked after a BIST run, every row of every
// macro is written closed.

module tre_flow_ctx (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire         scan_en,
    // S1 read, data in the next cycle
    input  wire [3:0]   read,
    input  wire [7:0]   read_row,
    output wire [61:0]  read_data,
    // S1 search of the write queue
    input  wire [9:0]   lookup_flow,
    output wire         lookup_hit,
    output wire [61:0]  lookup_context,
    // registered commit from decide
    input  wire         push_valid,
    input  wire [9:0]   push_flow,
    input  wire [61:0]  push_context,
    output wire [3:0]   full,
    output wire [3:0]   busy,
    output wire         empty,
    // sweep
    input  wire         sweep_start,
    output wire         sweep_busy,
    // BIST
    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_wbit,
    input  wire         bist_check,
    input  wire         bist_ebit,
    input  wire         bist_clear,
    output wire [3:0]   bist_fail
);

    // Sweep
    reg       sweeping;
    reg [7:0] sweep_row;

    always @(posedge clk) begin
        if (rst) begin
            sweeping <= 1'b1;
            sweep_row <= 8'd0;
        end else if (sweep_start) begin
            sweeping <= 1'b1;
            sweep_row <= 8'd0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 8'd1;
            if (&sweep_row) begin
                sweeping <= 1'b0;
            end
        end
    end

    assign sweep_busy = sweeping || sweep_start;

    // The pushed commit enters its queue at the next edge, so S1 searches it
    // ahead of the queues
    wire push_found;

    assign push_found = push_valid && (push_flow == lookup_flow);

    reg [1:0] read_macro;

    always @(posedge clk) begin
        if (read[1]) begin
            read_macro <= 2'd1;
        end else if (read[2]) begin
            read_macro <= 2'd2;
        end else if (read[3]) begin
            read_macro <= 2'd3;
        end else begin
            read_macro <= 2'd0;
        end
    end

    wire [4*64-1:0] rdata;
    wire [3:0]      lookup_match;
    wire [4*62-1:0] lookup_value;
    wire [3:0]      macro_empty;

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_ctx
            wire       push_here;
            wire       lookup_here;
            reg  [3:0] slot_valid;
            wire [3:0] slot_match;
            wire [3:0] slot_found;
            wire [3:0] slot_free_first;
            wire [3:0] slot_target;
            wire [3:0] slot_drain;
            wire [4*8-1:0]  slot_row;
            wire [4*62-1:0] slot_context;
            wire       drain_now;
            wire [7:0] drain_row;
            wire [61:0] drain_context;
            wire       macro_ce;
            wire       macro_we;
            wire [7:0] macro_addr;
            wire [63:0] macro_wdata;

            wire [2:0] entries;

            assign push_here = push_valid && (push_flow[1:0] == macro);
            assign lookup_here = lookup_flow[1:0] == macro;

            assign slot_free_first[0] = !slot_valid[0];
            assign slot_free_first[1] = !slot_valid[1] && slot_valid[0];
            assign slot_free_first[2] = !slot_valid[2] && (&slot_valid[1:0]);
            assign slot_free_first[3] = !slot_valid[3] && (&slot_valid[2:0]);
            assign slot_target = (|slot_match) ? slot_match : slot_free_first;

            assign slot_drain[0] = slot_valid[0];
            assign slot_drain[1] = slot_valid[1] && !slot_valid[0];
            assign slot_drain[2] = slot_valid[2] && !(|slot_valid[1:0]);
            assign slot_drain[3] = slot_valid[3] && !(|slot_valid[2:0]);

            assign drain_now = (|slot_valid) && !read[macro] && !sweeping && !bist_active;

            genvar slot;
            for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
                reg  [7:0]  row;
                reg  [61:0] saved;
                wire        load;
                wire        gclk;

                assign load = push_here && slot_target[slot];
                assign slot_match[slot] = slot_valid[slot] && (row == push_flow[9:2]);
                assign slot_found[slot] = slot_valid[slot] && (row == lookup_flow[9:2]);
                assign slot_row[slot*8 +: 8] = row;
                assign slot_context[slot*62 +: 62] = saved;

                tre_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (scan_en),
                    .gclk        (gclk)
                );

                always @(posedge gclk) begin
                    row <= push_flow[9:2];
                    saved <= push_context;
                end

                // A merge into the slot that drains now keeps it queued
                always @(posedge clk) begin
                    if (rst) begin
                        slot_valid[slot] <= 1'b0;
                    end else if (load) begin
                        slot_valid[slot] <= 1'b1;
                    end else if (drain_now && slot_drain[slot]) begin
                        slot_valid[slot] <= 1'b0;
                    end
                end
            end

            assign drain_row = ({8{slot_drain[0]}} & slot_row[7:0]) |
                               ({8{slot_drain[1]}} & slot_row[15:8]) |
                               ({8{slot_drain[2]}} & slot_row[23:16]) |
                               ({8{slot_drain[3]}} & slot_row[31:24]);
            assign drain_context = ({62{slot_drain[0]}} & slot_context[61:0]) |
                                   ({62{slot_drain[1]}} & slot_context[123:62]) |
                                   ({62{slot_drain[2]}} & slot_context[185:124]) |
                                   ({62{slot_drain[3]}} & slot_context[247:186]);

            assign lookup_match[macro] = lookup_here && (|slot_found);
            assign lookup_value[macro*62 +: 62] = ({62{slot_found[0]}} & slot_context[61:0]) |
                                                  ({62{slot_found[1]}} & slot_context[123:62]) |
                                                  ({62{slot_found[2]}} & slot_context[185:124]) |
                                                  ({62{slot_found[3]}} & slot_context[247:186]);

            // A staged commit that takes a new slot counts as an entry
            assign entries = {2'b00, slot_valid[0]} + {2'b00, slot_valid[1]} +
                             {2'b00, slot_valid[2]} + {2'b00, slot_valid[3]} +
                             {2'b00, push_here && !(|slot_match)};
            assign full[macro] = entries >= 3'd4;
            assign busy[macro] = entries >= 3'd3;
            assign macro_empty[macro] = !(|slot_valid);

`ifndef SYNTHESIS
            // Checks wait for the first reset, since a simulation may start from any state
            reg reset_seen = 1'b0;

            always @(posedge clk) begin
                if (rst) begin
                    reset_seen <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (reset_seen && !rst) begin
                    assert (!(push_here && (&slot_valid) && !(|slot_match)));
                end
            end
`endif

            // Macro port
            assign macro_ce = read[macro] || drain_now || sweeping;
            assign macro_we = !read[macro] && (drain_now || sweeping);
            assign macro_addr = read[macro] ? read_row : (sweeping ? sweep_row : drain_row);
            assign macro_wdata = sweeping ? 64'd0 : {2'b00, drain_context};

            tre_sram_256x64 u_sram (
                .clk         (clk),
                .rst         (rst),
                .test_mode   (test_mode),
                .ce          (macro_ce),
                .we          (macro_we),
                .addr        (macro_addr),
                .wdata       (macro_wdata),
                .rdata       (rdata[macro*64 +: 64]),
                .bist_active (bist_active),
                .bist_ce     (bist_ce),
                .bist_we     (bist_we),
                .bist_addr   (bist_addr),
                .bist_wbit   (bist_wbit),
                .bist_check  (bist_check),
                .bist_ebit   (bist_ebit),
                .bist_clear  (bist_clear),
                .bist_fail   (bist_fail[macro])
            );
        end
    endgenerate

    assign read_data = rdata[read_macro*64 +: 62];
    assign lookup_hit = push_found || (|lookup_match);
    assign lookup_context = push_found ? push_context : lookup_value[lookup_flow[1:0]*62 +: 62];
    assign empty = (&macro_empty) && !push_valid;

endmodule
