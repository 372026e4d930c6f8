// Probe loop: search jobs, the P1 and P2 stages and the probe's half of
// decide (P3). A job names a flow and a run of buckets, and each pair of
// neighboring buckets is read in one pass through P1, P2 and P3. At P3 the
// pair either hits, and is classified against the flow's context carried
// with it, or misses, and the pass forms the next pair of the same job,
// which goes straight back into P1. New jobs from the queue fill P1 only in
// cycles that P3 leaves free, so the loop never waits for a queue slot.

module tre_probe #(
    parameter BANKS = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    // jobs from decide
    input  wire                 job_push,
    input  wire [9:0]           job_flow,
    input  wire [21:0]          job_bucket,
    input  wire [3:0]           job_bank,
    input  wire [4:0]           job_span,
    input  wire                 job_split,
    input  wire [21:0]          job_end_bucket,
    input  wire [3:0]           job_end_bank,
    input  wire [61:0]          job_context,
    output wire                 job_full,
    // every context written at decide, a cycle later, and the head
    // operation's own commit in the cycle itself
    input  wire                 commit_valid,
    input  wire [9:0]           commit_flow,
    input  wire [61:0]          commit_context,
    input  wire                 decide_write,
    input  wire                 decide_clear,
    input  wire [9:0]           decide_flow,
    input  wire [3:0]           decide_bank,
    input  wire [7:0]           decide_row,
    // P1
    output wire [BANKS-1:0]     probe_lo,
    output wire [BANKS-1:0]     probe_hi,
    output wire [7:0]           probe_row_lo,
    output wire [7:0]           probe_row_hi,
    // P2
    output wire [9:0]           key_flow,
    output wire [21:0]          key_bucket_lo,
    output wire [21:0]          key_bucket_hi,
    output wire [15:0]          key_generation,
    output wire                 mark_on_lo,
    output wire                 mark_on_hi,
    input  wire [BANKS-1:0]     bank_hit_lo,
    input  wire [BANKS-1:0]     bank_hit_hi,
    input  wire [BANKS*84-1:0]  bank_data_lo,
    input  wire [BANKS*84-1:0]  bank_data_hi,
    // P3
    input  wire                 egress_room,
    input  wire                 free_room,
    input  wire [3:0]           context_full,
    output wire                 hit_commit,
    output wire                 hit_release,
    output wire                 hit_trimmed,
    output wire                 hit_duplicate,
    output wire [9:0]           hit_flow,
    output wire [61:0]          hit_context,
    output wire [3:0]           hit_bank,
    output wire [7:0]           hit_row,
    output wire [127:0]         hit_word,
    output wire [31:0]          hit_handle,
    output wire                 idle
);

    // Bank of bucket + step (1 to 3), from the bank of the bucket. Across
    // the wrap of the 22-bit bucket the bank restarts from flow[2:0].
    function automatic [3:0] bank_step;
        input [3:0]  bank;
        input [21:0] bucket;
        input [1:0]  step;
        input [2:0]  offset;
        reg   [22:0] next;
        reg   [4:0]  value;
        begin
            next = {1'b0, bucket} + {21'd0, step};
            if (next[22]) begin
                value = {3'b000, next[1:0]} + {2'b00, offset};
            end else begin
                value = {1'b0, bank} + {3'b000, step};
            end
            if (value >= BANKS) begin
                value = value - BANKS;
            end
            bank_step = value[3:0];
        end
    endfunction

    function automatic [7:0] row_hash;
        input [9:0]  flow;
        input [21:0] bucket;
        begin
            row_hash = flow[9:2] ^ bucket[7:0] ^ bucket[15:8] ^ {2'b00, bucket[21:16]};
        end
    endfunction

    function automatic [BANKS-1:0] bank_select;
        input [3:0] bank;
        integer index;
        begin
            for (index = 0; index < BANKS; index = index + 1) begin
                bank_select[index] = (bank == index[3:0]);
            end
        end
    endfunction

    // Context copy kept current by the commit broadcast
    function automatic [61:0] current;
        input [9:0]  flow;
        input [61:0] saved;
        input        new_valid;
        input [9:0]  new_flow;
        input [61:0] new_saved;
        begin
            current = (new_valid && (new_flow == flow)) ? new_saved : saved;
        end
    endfunction

    // Job queue
    // A release whose end lies two or more buckets on is searched as two
    // jobs: first the pair that holds the end bucket, where its successor
    // starts, then the buckets below. The first pair of a new job always
    // takes P1 on the next edge. Decide commits a probe hit or a new job,
    // never both, so the loop can hold only a pair that missed, and that
    // pair steps back to the queue front as a job of its own.
    reg  [2:0]      queue_head;
    reg  [2:0]      queue_tail;
    reg  [3:0]      queue_count;
    wire [8*10-1:0] queue_flow;
    wire [8*22-1:0] queue_bucket;
    wire [8*4-1:0]  queue_bank;
    wire [8*5-1:0]  queue_span;
    wire [8*62-1:0] queue_context;
    wire            queue_pop;
    wire            write_front;
    wire            write_back;
    wire [2:0]      front_slot;
    wire [21:0]     first_bucket;
    wire [3:0]      first_bank;
    wire [4:0]      first_span;
    wire [21:0]     front_bucket;
    wire [3:0]      front_bank;
    wire [4:0]      front_span;
    wire [9:0]      front_flow;
    wire [61:0]     front_context;

    assign first_bucket = job_split ? job_end_bucket : job_bucket;
    assign first_bank = job_split ? job_end_bank : job_bank;
    assign first_span = job_split ? 5'd1 : job_span;
    assign write_back = job_push && job_split;
    assign front_slot = queue_head - 3'd1;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_job
            reg  [9:0]  flow;
            reg  [21:0] bucket;
            reg  [3:0]  bank;
            reg  [4:0]  span;
            reg  [61:0] saved;
            wire        load_front;
            wire        load_back;
            wire        refresh;
            wire        gclk;

            // Both free slots next to the queue, before the head and at the
            // tail, are written in every cycle whether or not decide pushes,
            // because the push is known too late. The count alone tells
            // whether they were filled. A full queue has no free slot, and
            // with seven entries both name one slot, which no push can fill.
            assign load_front = (front_slot == slot) && (queue_count != 4'd8);
            assign load_back = (queue_tail == slot) && (queue_count != 4'd8);
            assign refresh = commit_valid && (commit_flow == flow);

            tre_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_front || load_back || refresh),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                if (load_front) begin
                    flow <= front_flow;
                    bucket <= front_bucket;
                    bank <= front_bank;
                    span <= front_span;
                    saved <= front_context;
                end else if (load_back) begin
                    flow <= job_flow;
                    bucket <= job_bucket;
                    bank <= job_bank;
                    span <= job_span - 5'd2;
                    saved <= job_context;
                end else if (refresh) begin
                    saved <= commit_context;
                end
            end

            assign queue_flow[slot*10 +: 10] = flow;
            assign queue_bucket[slot*22 +: 22] = bucket;
            assign queue_bank[slot*4 +: 4] = bank;
            assign queue_span[slot*5 +: 5] = span;
            assign queue_context[slot*62 +: 62] = saved;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (write_back) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (write_front) begin
                queue_head <= queue_head - 3'd1;
            end else if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + {3'd0, write_front} + {3'd0, write_back} - {3'd0, queue_pop};
        end
    end

    // Room for two jobs, so decide checks one flag whatever it pushes
    assign job_full = queue_count > 4'd6;

    // The queue never overflows
    wire [4:0] queue_next;

    assign queue_next = {1'b0, queue_count} + {4'd0, write_front} + {4'd0, write_back} - {4'd0, queue_pop};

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
            assert (!(job_push && job_full));
            assert (!((write_front || write_back) && (queue_count == 4'd8)));
            assert (queue_next <= 5'd8);
            assert (!(job_push && hit_commit));
        end
    end
`endif

    // Head of the queue as a first pair
    wire [9:0]  head_flow;
    wire [21:0] head_bucket;
    wire [21:0] head_next;
    wire [3:0]  head_bank;
    wire [4:0]  head_span;
    wire [61:0] head_context;

    assign head_flow = queue_flow[queue_head*10 +: 10];
    assign head_bucket = queue_bucket[queue_head*22 +: 22];
    assign head_bank = queue_bank[queue_head*4 +: 4];
    assign head_span = queue_span[queue_head*5 +: 5];
    assign head_context = queue_context[queue_head*62 +: 62];
    assign head_next = head_bucket + 22'd1;

    // P1 registers, driving the bank macros
    reg             p1_valid;
    reg [9:0]       p1_flow;
    reg [21:0]      p1_bucket;
    reg [3:0]       p1_bank0;
    reg [3:0]       p1_bank1;
    reg [7:0]       p1_row0;
    reg [7:0]       p1_row1;
    reg [BANKS-1:0] p1_select0;
    reg [BANKS-1:0] p1_select1;
    reg [4:0]       p1_rest;
    reg [61:0]      p1_context;

    assign probe_lo = {BANKS{p1_valid}} & p1_select0;
    assign probe_hi = {BANKS{p1_valid}} & p1_select1;
    assign probe_row_lo = p1_row0;
    assign probe_row_hi = p1_row1;

    // The next two buckets and their banks, for P3's next pair
    wire [21:0] p1_bucket1;
    wire [21:0] p1_bucket2;
    wire [21:0] p1_bucket3;
    wire [3:0]  p1_bank2;
    wire [3:0]  p1_bank3;

    assign p1_bucket1 = p1_bucket + 22'd1;
    assign p1_bucket2 = p1_bucket + 22'd2;
    assign p1_bucket3 = p1_bucket + 22'd3;
    assign p1_bank2 = bank_step(p1_bank0, p1_bucket, 2'd2, p1_flow[2:0]);
    assign p1_bank3 = bank_step(p1_bank0, p1_bucket, 2'd3, p1_flow[2:0]);

    // P2 registers, key to the banks
    reg             p2_valid;
    reg [9:0]       p2_flow;
    reg [21:0]      p2_bucket0;
    reg [21:0]      p2_bucket1;
    reg [21:0]      p2_bucket2;
    reg [3:0]       p2_bank0;
    reg [3:0]       p2_bank1;
    reg [3:0]       p2_bank2;
    reg [3:0]       p2_bank3;
    reg [7:0]       p2_row0;
    reg [7:0]       p2_row1;
    reg [7:0]       p2_row2;
    reg [7:0]       p2_row3;
    reg [BANKS-1:0] p2_select0;
    reg [BANKS-1:0] p2_select1;
    reg [BANKS-1:0] p2_select2;
    reg [BANKS-1:0] p2_select3;
    reg [4:0]       p2_rest;
    reg [61:0]      p2_context;
    reg             p2_refresh;
    reg             p2_mark_lo;
    reg             p2_mark_hi;

    always @(posedge clk) begin
        if (rst) begin
            p2_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
        end
    end

    always @(posedge clk) begin
        p2_flow <= p1_flow;
        p2_bucket0 <= p1_bucket;
        p2_bucket1 <= p1_bucket1;
        p2_bucket2 <= p1_bucket2;
        p2_bank0 <= p1_bank0;
        p2_bank1 <= p1_bank1;
        p2_bank2 <= p1_bank2;
        p2_bank3 <= p1_bank3;
        p2_row0 <= p1_row0;
        p2_row1 <= p1_row1;
        p2_row2 <= row_hash(p1_flow, p1_bucket2);
        p2_row3 <= row_hash(p1_flow, p1_bucket3);
        p2_select0 <= p1_select0;
        p2_select1 <= p1_select1;
        p2_select2 <= bank_select(p1_bank2);
        p2_select3 <= bank_select(p1_bank3);
        p2_rest <= p1_rest;
        p2_context <= current(p1_flow, p1_context, commit_valid, commit_flow, commit_context);
    end

    // Rows under the next occupancy mark
    // The mark that the banks apply during P2 is decide's commit of this
    // cycle, so its bank and row are compared here with both rows of the
    // pair in P1, for a probe commit and for the head alike, and the commit
    // picks one at the end of the cycle. The banks then take one bit for
    // each bucket instead of comparing the mark's row with the row they
    // read, which would put that compare in front of the row select.
    wire mark_lo_probe;
    wire mark_hi_probe;
    wire mark_lo_decide;
    wire mark_hi_decide;

    assign mark_lo_probe = (hit_bank == p1_bank0) && (hit_row == p1_row0);
    assign mark_hi_probe = (hit_bank == p1_bank1) && (hit_row == p1_row1);
    assign mark_lo_decide = (decide_bank == p1_bank0) && (decide_row == p1_row0);
    assign mark_hi_decide = (decide_bank == p1_bank1) && (decide_row == p1_row1);

    always @(posedge clk) begin
        if (rst) begin
            p2_mark_lo <= 1'b0;
            p2_mark_hi <= 1'b0;
        end else begin
            p2_mark_lo <= p1_valid && (hit_commit ? mark_lo_probe : mark_lo_decide);
            p2_mark_hi <= p1_valid && (hit_commit ? mark_hi_probe : mark_hi_decide);
        end
    end

    assign mark_on_lo = p2_mark_lo;
    assign mark_on_hi = p2_mark_hi;

    // The commit broadcast of this cycle is newer than the P2 copy
    wire [61:0] p2_current;

    assign p2_current = p2_refresh ? commit_context : p2_context;

    assign key_flow = p2_flow;
    assign key_bucket_lo = p2_bucket0;
    assign key_bucket_hi = p2_bucket1;
    assign key_generation = p2_current[61:46];

    // OR bus from the bank slices
    reg [83:0] bus_data_lo;
    reg [83:0] bus_data_hi;
    integer    bank_index;

    always @* begin
        bus_data_lo = 84'd0;
        bus_data_hi = 84'd0;
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin
            bus_data_lo = bus_data_lo | bank_data_lo[bank_index*84 +: 84];
            bus_data_hi = bus_data_hi | bank_data_hi[bank_index*84 +: 84];
        end
    end

    // A row cleared by decide in the pair's P2 cycle was read before the
    // clear, so its hit is dropped at P3. The row compares are made for
    // both sources of a clear, and the commit picks one at the end.
    wire read_lo;
    wire read_hi;
    wire keep_lo_probe;
    wire keep_hi_probe;
    wire keep_lo_decide;
    wire keep_hi_decide;

    assign read_lo = p2_valid && (|bank_hit_lo);
    assign read_hi = p2_valid && (|bank_hit_hi);
    assign keep_lo_probe = !((hit_bank == p2_bank0) && (hit_row == p2_row0));
    assign keep_hi_probe = !((hit_bank == p2_bank1) && (hit_row == p2_row1));
    assign keep_lo_decide = !(decide_clear && (decide_bank == p2_bank0) && (decide_row == p2_row0));
    assign keep_hi_decide = !(decide_clear && (decide_bank == p2_bank1) && (decide_row == p2_row1));

    // P3 registers
    reg             p3_valid;
    reg [9:0]       p3_flow;
    reg [21:0]      p3_bucket0;
    reg [21:0]      p3_bucket1;
    reg [21:0]      p3_bucket2;
    reg [3:0]       p3_bank0;
    reg [3:0]       p3_bank1;
    reg [3:0]       p3_bank2;
    reg [3:0]       p3_bank3;
    reg [7:0]       p3_row0;
    reg [7:0]       p3_row1;
    reg [7:0]       p3_row2;
    reg [7:0]       p3_row3;
    reg [BANKS-1:0] p3_select0;
    reg [BANKS-1:0] p3_select1;
    reg [BANKS-1:0] p3_select2;
    reg [BANKS-1:0] p3_select3;
    reg [4:0]       p3_rest;
    reg [61:0]      p3_context;
    reg [15:0]      p3_key_generation;
    reg             p3_refresh;
    reg             p3_hit_lo;
    reg             p3_pick_lo;
    reg             p3_hit_hi;
    reg [83:0]      p3_data_lo;
    reg [83:0]      p3_data_hi;

    always @(posedge clk) begin
        if (rst) begin
            p3_valid <= 1'b0;
            p3_hit_lo <= 1'b0;
            p3_pick_lo <= 1'b0;
            p3_hit_hi <= 1'b0;
        end else begin
            p3_valid <= p2_valid;
            p3_hit_lo <= read_lo && (hit_commit ? keep_lo_probe : keep_lo_decide);
            p3_pick_lo <= read_lo && (hit_commit ? keep_lo_probe : keep_lo_decide);
            p3_hit_hi <= read_hi && (hit_commit ? keep_hi_probe : keep_hi_decide);
        end
    end

    always @(posedge clk) begin
        p3_flow <= p2_flow;
        p3_bucket0 <= p2_bucket0;
        p3_bucket1 <= p2_bucket1;
        p3_bucket2 <= p2_bucket2;
        p3_bank0 <= p2_bank0;
        p3_bank1 <= p2_bank1;
        p3_bank2 <= p2_bank2;
        p3_bank3 <= p2_bank3;
        p3_row0 <= p2_row0;
        p3_row1 <= p2_row1;
        p3_row2 <= p2_row2;
        p3_row3 <= p2_row3;
        p3_select0 <= p2_select0;
        p3_select1 <= p2_select1;
        p3_select2 <= p2_select2;
        p3_select3 <= p2_select3;
        p3_rest <= p2_rest;
        p3_context <= p2_current;
        p3_key_generation <= p2_current[61:46];
        p3_data_lo <= bus_data_lo;
        p3_data_hi <= bus_data_hi;
    end

    // P3: hit select and classify
    wire [31:0] expected;
    wire        open;
    wire        fin;
    wire [11:0] parked;
    wire [15:0] generation;
    wire        current_job;
    wire        take_any;
    wire [83:0] data;
    wire [31:0] seq;
    wire [13:0] length;
    wire [31:0] handle;
    wire [5:0]  flags;
    wire [31:0] ahead;
    wire [31:0] end_ahead;
    wire        in_order;
    wire        future;
    wire        overlap;
    wire        release_class;
    wire        duplicate_class;
    wire        room;
    wire        retry;
    wire [13:0] trim;
    wire [31:0] next_expected;
    wire [14:0] end_offset;
    wire [4:0]  end_span;
    wire [11:0] next_parked;
    wire        next_open;
    wire        next_fin;
    wire [61:0] p3_current;

    // P3 reads its copy through the commit broadcast of this cycle
    assign p3_current = p3_refresh ? commit_context : p3_context;
    assign expected = p3_current[31:0];
    assign open = p3_current[32];
    assign fin = p3_current[33];
    assign parked = p3_current[45:34];
    assign generation = p3_current[61:46];

    // Rows matched under an older generation belong to a closed connection.
    // The hit is picked before the job is checked, since nothing commits
    // when the job is not current.
    assign current_job = p3_valid && open && (p3_key_generation == generation);
    assign take_any = current_job && (p3_hit_lo || p3_hit_hi);
    assign data = p3_pick_lo ? p3_data_lo : p3_data_hi;

    assign seq = data[31:0];
    assign length = data[45:32];
    assign handle = data[77:46];
    assign flags = data[83:78];

    assign ahead = seq - expected;
    assign end_ahead = ahead + {18'd0, length};
    assign in_order = (ahead == 32'd0);
    assign future = !in_order && !ahead[31];
    assign overlap = !in_order && !future && (end_ahead != 32'd0) && !end_ahead[31];
    assign release_class = take_any && (in_order || overlap);
    assign duplicate_class = take_any && !in_order && !future && !overlap;

    assign room = egress_room && free_room && !context_full[p3_flow[1:0]];
    assign hit_commit = (release_class || duplicate_class) && room;
    assign retry = (release_class || duplicate_class) && !room;

    assign trim = expected[13:0] - seq[13:0];
    assign next_expected = seq + {18'd0, length};
    assign end_offset = {5'd0, seq[9:0]} + {1'b0, length};
    assign end_span = end_offset[14:10];
    assign next_parked = parked - 12'd1;
    assign next_open = open && !(release_class && flags[2]);
    assign next_fin = fin || (release_class && flags[1]);

    assign hit_release = hit_commit && release_class;
    assign hit_duplicate = hit_commit && duplicate_class;
    assign hit_trimmed = hit_release && !in_order;
    assign hit_flow = p3_flow;
    assign hit_context = {generation, next_parked, next_fin, next_open,
                          release_class ? next_expected : expected};
    assign hit_bank = p3_hit_lo ? p3_bank0 : p3_bank1;
    assign hit_row = p3_hit_lo ? p3_row0 : p3_row1;

    // Look-through flags for P2 and P3
    // Whether next cycle's commit broadcast is for the flow of a stage.
    // Decide's own commit is known late, so both flow compares are made
    // early and the commit picks one at the end of the cycle.
    always @(posedge clk) begin
        if (rst) begin
            p2_refresh <= 1'b0;
            p3_refresh <= 1'b0;
        end else if (hit_commit) begin
            p2_refresh <= p3_flow == p1_flow;
            p3_refresh <= p3_flow == p2_flow;
        end else begin
            p2_refresh <= decide_write && (decide_flow == p1_flow);
            p3_refresh <= decide_write && (decide_flow == p2_flow);
        end
    end

`ifndef SYNTHESIS
    // An empty stage holds no flow, so its flag is not checked
    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            if (p2_valid) begin
                assert (p2_refresh == (commit_valid && (commit_flow == p2_flow)));
            end
            if (p3_valid) begin
                assert (p3_refresh == (commit_valid && (commit_flow == p3_flow)));
            end
            assert (p3_pick_lo == p3_hit_lo);
        end
    end
`endif
    assign hit_handle = handle;
    assign hit_word = {2'b00, flags, p3_flow, length - trim, expected, handle, trim, 2'b00, 16'h0000};

    // Next pair of the job. A release covers the buckets up to its end from
    // the one after the hit, a duplicate in the low bucket re-reads the high
    // one, and otherwise the job steps on by two buckets.
    reg       loop_valid;
    reg [1:0] loop_start;
    reg [4:0] loop_rest;

    always @* begin
        loop_valid = 1'b0;
        loop_start = 2'd2;
        loop_rest = (p3_rest > 5'd2) ? p3_rest - 5'd2 : 5'd0;
        if (retry) begin
            loop_valid = 1'b1;
            loop_start = 2'd0;
            loop_rest = p3_rest;
        end else if (hit_release) begin
            loop_valid = next_open && (next_parked != 12'd0) && (end_span != 5'd0);
            loop_start = p3_hit_lo ? 2'd1 : 2'd2;
            loop_rest = (end_span > 5'd2) ? end_span - 5'd2 : 5'd0;
        end else if (hit_duplicate && p3_hit_lo) begin
            loop_valid = next_parked != 12'd0;
            loop_start = 2'd1;
            loop_rest = (p3_rest > 5'd1) ? p3_rest - 5'd1 : 5'd0;
        end else if (hit_duplicate) begin
            loop_valid = (p3_rest != 5'd0) && (next_parked != 12'd0);
        end else begin
            loop_valid = current_job && (p3_rest != 5'd0) && (parked != 12'd0);
        end
    end

    reg [21:0]      loop_bucket;
    reg [3:0]       loop_bank0;
    reg [3:0]       loop_bank1;
    reg [7:0]       loop_row0;
    reg [7:0]       loop_row1;
    reg [BANKS-1:0] loop_select0;
    reg [BANKS-1:0] loop_select1;

    always @* begin
        case (loop_start)
            2'd0: begin
                loop_bucket = p3_bucket0;
                loop_bank0 = p3_bank0;
                loop_bank1 = p3_bank1;
                loop_row0 = p3_row0;
                loop_row1 = p3_row1;
                loop_select0 = p3_select0;
                loop_select1 = p3_select1;
            end
            2'd1: begin
                loop_bucket = p3_bucket1;
                loop_bank0 = p3_bank1;
                loop_bank1 = p3_bank2;
                loop_row0 = p3_row1;
                loop_row1 = p3_row2;
                loop_select0 = p3_select1;
                loop_select1 = p3_select2;
            end
            default: begin
                loop_bucket = p3_bucket2;
                loop_bank0 = p3_bank2;
                loop_bank1 = p3_bank3;
                loop_row0 = p3_row2;
                loop_row1 = p3_row3;
                loop_select0 = p3_select2;
                loop_select1 = p3_select3;
            end
        endcase
    end

    // P1 load: a new job first, then the loop, then the queue head
    wire [3:0]  head_bank1;
    wire [21:0] first_next;
    wire [3:0]  first_bank1;

    assign write_front = job_push && loop_valid;
    assign front_flow = p3_flow;
    assign front_bucket = loop_bucket;
    assign front_bank = loop_bank0;
    assign front_span = loop_rest + 5'd1;
    assign front_context = p3_current;
    assign queue_pop = !job_push && !loop_valid && (queue_count != 4'd0);
    assign head_bank1 = bank_step(head_bank, head_bucket, 2'd1, head_flow[2:0]);
    assign first_next = first_bucket + 22'd1;
    assign first_bank1 = bank_step(first_bank, first_bucket, 2'd1, job_flow[2:0]);

    always @(posedge clk) begin
        if (rst) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= loop_valid || job_push || queue_pop;
        end
    end

    always @(posedge clk) begin
        if (job_push) begin
            p1_flow <= job_flow;
            p1_bucket <= first_bucket;
            p1_bank0 <= first_bank;
            p1_bank1 <= first_bank1;
            p1_row0 <= row_hash(job_flow, first_bucket);
            p1_row1 <= row_hash(job_flow, first_next);
            p1_select0 <= bank_select(first_bank);
            p1_select1 <= bank_select(first_bank1);
            p1_rest <= (first_span != 5'd0) ? first_span - 5'd1 : 5'd0;
            p1_context <= job_context;
        end else if (loop_valid) begin
            p1_flow <= p3_flow;
            p1_bucket <= loop_bucket;
            p1_bank0 <= loop_bank0;
            p1_bank1 <= loop_bank1;
            p1_row0 <= loop_row0;
            p1_row1 <= loop_row1;
            p1_select0 <= loop_select0;
            p1_select1 <= loop_select1;
            p1_rest <= loop_rest;
            p1_context <= p3_current;
        end else begin
            p1_flow <= head_flow;
            p1_bucket <= head_bucket;
            p1_bank0 <= head_bank;
            p1_bank1 <= head_bank1;
            p1_row0 <= row_hash(head_flow, head_bucket);
            p1_row1 <= row_hash(head_flow, head_next);
            p1_select0 <= bank_select(head_bank);
            p1_select1 <= bank_select(head_bank1);
            p1_rest <= (head_span != 5'd0) ? head_span - 5'd1 : 5'd0;
            p1_context <= current(head_flow, head_context, commit_valid, commit_flow, commit_context);
        end
    end

    assign idle = (queue_count == 4'd0) && !p1_valid && !p2_valid && !p3_valid;

endmodule
