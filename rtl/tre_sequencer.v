// Main pipeline and decide. An ingress word or an eviction enters S1, which
// reads the flow context unless the write queue holds it, S2 receives the
// context and finishes the bank hash, and up to three operations wait in the
// decide queue. Decide commits one operation a cycle: a probe hit from the
// probe unit first, else the head of the decide queue. Every commit is
// registered and broadcast in the next cycle, when every context copy in the
// pipeline for the same flow takes the new value, and the two readers at
// decide (the queue head here and P3 in the probe unit) take the broadcast in
// front of their own copy. The sequencer also drains the slice for a BIST run.

module tre_sequencer #(
    parameter BANKS = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    // ingress
    input  wire                  ingress_valid,
    input  wire [95:0]           ingress_word,
    input  wire                  ingress_empty,
    output wire                  ingress_take,
    output wire                  ingress_hold,
    // flow context
    output wire [3:0]            context_read,
    output wire [7:0]            context_row,
    input  wire [61:0]           context_data,
    output wire [9:0]            lookup_flow,
    input  wire                  lookup_hit,
    input  wire [61:0]           lookup_context,
    input  wire [3:0]            context_full,
    input  wire [3:0]            context_busy,
    input  wire                  context_empty,
    output wire                  sweep_start,
    input  wire                  sweep_busy,
    // commit broadcast, one cycle after decide
    output wire                  commit_valid,
    output wire [9:0]            commit_flow,
    output wire [61:0]           commit_context,
    // probe unit
    input  wire                  hit_commit,
    input  wire                  hit_release,
    input  wire                  hit_trimmed,
    input  wire                  hit_duplicate,
    input  wire [9:0]            hit_flow,
    input  wire [61:0]           hit_context,
    input  wire [3:0]            hit_bank,
    input  wire [7:0]            hit_row,
    input  wire [127:0]          hit_word,
    input  wire [31:0]           hit_handle,
    output wire                  job_push,
    output wire [9:0]            job_flow,
    output wire [21:0]           job_bucket,
    output wire [3:0]            job_bank,
    output wire [4:0]            job_span,
    output wire                  job_split,
    output wire [21:0]           job_end_bucket,
    output wire [3:0]            job_end_bank,
    output wire [61:0]           job_context,
    input  wire                  job_full,
    input  wire                  probe_idle,
    // table banks
    output wire                  mark_valid,
    output wire                  mark_set,
    output wire [3:0]            mark_bank,
    output wire [7:0]            mark_row,
    output wire [125:0]          write_word,
    output wire                  decide_write,
    output wire                  decide_clear,
    output wire [9:0]            decide_flow,
    output wire [3:0]            decide_bank,
    output wire [7:0]            decide_row,
    output wire [7:0]            lookup_row,
    input  wire [BANKS-1:0]      lookup_taken,
    input  wire [BANKS-1:0]      bank_full,
    input  wire [BANKS-1:0]      bank_empty,
    input  wire [BANKS-1:0]      evict_waiting,
    input  wire [BANKS-1:0]      evict_live,
    input  wire [BANKS-1:0]      evict_idle,
    input  wire [BANKS*10-1:0]   evict_flow,
    input  wire [BANKS*16-1:0]   evict_generation,
    input  wire [BANKS*32-1:0]   evict_handle,
    input  wire [BANKS*8-1:0]    evict_row,
    output wire [BANKS-1:0]      evict_take,
    output wire                  retire_valid,
    output wire [3:0]            retire_bank,
    // configuration
    output wire [23:0]           config_address,
    input  wire [63:0]           config_data,
    output wire                  config_write,
    output wire [63:0]           config_write_data,
    output wire [7:0]            count_events,
    input  wire [15:0]           now,
    // egress and free queues
    output wire                  egress_push,
    output wire [127:0]          egress_word,
    input  wire                  egress_room,
    input  wire                  egress_empty,
    output wire                  free_push,
    output wire [31:0]           free_handle,
    input  wire                  free_room,
    input  wire                  free_empty,
    // aging
    output wire                  aging_run,
    output wire                  flush_start,
    input  wire                  flush_busy,
    // BIST
    input  wire                  bist_request,
    output wire                  bist_grant
);

    localparam [13:0] CONTEXT_PAGE = 14'h0400;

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

    // BIST drain states
    localparam [2:0] STATE_SWEEP = 3'd0;
    localparam [2:0] STATE_IDLE  = 3'd1;
    localparam [2:0] STATE_DRAIN = 3'd2;
    localparam [2:0] STATE_FLUSH = 3'd3;
    localparam [2:0] STATE_GRANT = 3'd4;

    reg [2:0] state;

    // S1 input: an ingress word, else a pending eviction
    reg              s1_valid;
    wire             s1_go;
    wire             s1_free;
    wire             take_evict;
    reg  [BANKS-1:0] evict_pick;
    reg  [9:0]       pick_flow;
    reg  [15:0]      pick_generation;
    reg  [31:0]      pick_handle;
    reg  [7:0]       pick_row;
    reg  [3:0]       pick_bank;
    integer          bank_index;

    always @* begin
        evict_pick = {BANKS{1'b0}};
        pick_flow = 10'd0;
        pick_generation = 16'd0;
        pick_handle = 32'd0;
        pick_row = 8'd0;
        pick_bank = 4'd0;
        for (bank_index = BANKS - 1; bank_index >= 0; bank_index = bank_index - 1) begin
            if (evict_waiting[bank_index]) begin
                evict_pick = {BANKS{1'b0}};
                evict_pick[bank_index] = 1'b1;
                pick_flow = evict_flow[bank_index*10 +: 10];
                pick_generation = evict_generation[bank_index*16 +: 16];
                pick_handle = evict_handle[bank_index*32 +: 32];
                pick_row = evict_row[bank_index*8 +: 8];
                pick_bank = bank_index[3:0];
            end
        end
    end

    assign s1_free = !s1_valid || s1_go;
    assign ingress_take = s1_free && ingress_valid;
    assign take_evict = s1_free && !ingress_valid && (|evict_waiting);
    assign evict_take = {BANKS{take_evict}} & evict_pick;

    // Ingress word decode
    wire [1:0]  in_kind;
    wire        in_config;
    wire [9:0]  in_flow;
    wire        in_need;
    wire [95:0] evict_word;

    assign in_kind = ingress_word[95:94];
    assign in_config = (in_kind == 2'd1) || (in_kind == 2'd2);
    assign in_flow = in_config ? ingress_word[73:64] : ingress_word[87:78];
    assign in_need = (in_kind == 2'd0) || (in_config && (ingress_word[87:74] == CONTEXT_PAGE));

    // An eviction travels in the word: flow in the flow field, the row's
    // generation in seq[15:0] and its handle in the handle field
    assign evict_word = {8'd0, pick_flow, 14'd0, 16'd0, pick_generation, pick_handle};

    assign lookup_flow = ingress_valid ? in_flow : pick_flow;

    // S1
    reg        s1_evict;
    reg [95:0] s1_word;
    reg [9:0]  s1_flow;
    reg        s1_need;
    reg        s1_known;
    reg [61:0] s1_context;
    reg [3:0]  s1_bank;
    reg [7:0]  s1_row;
    reg        s2_valid;
    reg [1:0]  queue_count;

    wire       s1_load;
    wire [9:0] load_flow;
    wire       load_need;
    wire       load_known;

    assign s1_load = ingress_take || take_evict;
    assign load_flow = ingress_take ? in_flow : pick_flow;
    assign load_need = ingress_take ? in_need : 1'b1;
    assign load_known = !load_need || lookup_hit;

    // S1 holds while the decide queue could not take it two cycles on, and
    // while its context macro's write queue has three entries, so that the
    // queue can drain.
    assign s1_go = s1_valid && (({1'b0, queue_count} + {2'b00, s2_valid}) <= 3'd2) &&
                   !(s1_need && context_busy[s1_flow[1:0]]);

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else if (s1_load) begin
            s1_valid <= 1'b1;
        end else if (s1_go) begin
            s1_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (s1_load) begin
            s1_evict <= take_evict;
            s1_word <= ingress_take ? ingress_word : evict_word;
            s1_flow <= load_flow;
            s1_need <= load_need;
            s1_known <= load_known;
            s1_context <= lookup_context;
            s1_bank <= pick_bank;
            s1_row <= pick_row;
        end else begin
            s1_known <= s1_known || (commit_valid && (commit_flow == s1_flow));
            s1_context <= current(s1_flow, s1_context, commit_valid, commit_flow, commit_context);
        end
    end

    assign context_read[0] = s1_go && s1_need && !s1_known && (s1_flow[1:0] == 2'd0);
    assign context_read[1] = s1_go && s1_need && !s1_known && (s1_flow[1:0] == 2'd1);
    assign context_read[2] = s1_go && s1_need && !s1_known && (s1_flow[1:0] == 2'd2);
    assign context_read[3] = s1_go && s1_need && !s1_known && (s1_flow[1:0] == 2'd3);
    assign context_row = s1_flow[9:2];

    // S1 hash: residue sum, row and the span of buckets a release covers
    wire [21:0] s1_bucket;
    wire [6:0]  s1_sum;
    wire [7:0]  s1_park_row;
    wire [14:0] s1_end_offset;

    assign s1_bucket = s1_word[63:42];
    assign s1_park_row = s1_flow[9:2] ^ s1_bucket[7:0] ^ s1_bucket[15:8] ^ {2'b00, s1_bucket[21:16]};
    assign s1_end_offset = {5'd0, s1_word[41:32]} + {1'b0, s1_word[77:64]};

    tre_residue_sum #(
        .BANKS (BANKS)
    ) u_residue_sum (
        .bucket (s1_bucket),
        .sum    (s1_sum)
    );

    // Bucket of the end of the segment, where its successor starts
    wire [31:0] s1_end;
    wire [6:0]  s1_end_sum;

    assign s1_end = s1_word[63:32] + {18'd0, s1_word[77:64]};

    tre_residue_sum #(
        .BANKS (BANKS)
    ) u_residue_sum_end (
        .bucket (s1_end[31:10]),
        .sum    (s1_end_sum)
    );

    // S2
    reg        s2_evict;
    reg [95:0] s2_word;
    reg [9:0]  s2_flow;
    reg        s2_need;
    reg        s2_known;
    reg [61:0] s2_context;
    reg [3:0]  s2_bank;
    reg [7:0]  s2_row;
    reg [6:0]  s2_sum;
    reg [4:0]  s2_span;
    reg [31:0] s2_end;
    reg [6:0]  s2_end_sum;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_go;
        end
    end

    always @(posedge clk) begin
        s2_evict <= s1_evict;
        s2_word <= s1_word;
        s2_flow <= s1_flow;
        s2_need <= s1_need;
        s2_known <= s1_known || (commit_valid && (commit_flow == s1_flow));
        s2_context <= current(s1_flow, s1_context, commit_valid, commit_flow, commit_context);
        s2_bank <= s1_bank;
        s2_row <= s1_evict ? s1_row : s1_park_row;
        s2_sum <= s1_sum;
        s2_span <= s1_end_offset[14:10];
        s2_end <= s1_end;
        s2_end_sum <= s1_end_sum;
    end

    wire [3:0]  s2_hash_bank;
    wire [61:0] s2_resolved;

    tre_residue_fold #(
        .BANKS (BANKS)
    ) u_residue_fold (
        .sum    (s2_sum),
        .offset (s2_flow[2:0]),
        .bank   (s2_hash_bank)
    );

    assign s2_resolved = current(s2_flow, s2_known ? s2_context : context_data, commit_valid, commit_flow, commit_context);

    // Bank of the bucket before the end bucket. Below bucket 0 lies bucket
    // 2^22 - 1, whose residue is a constant.
    function automatic [6:0] top_residue;
        input integer unused;
        integer value;
        begin
            value = (4194303 + unused) % BANKS;
            top_residue = value[6:0];
        end
    endfunction

    localparam [6:0] TOP_RESIDUE = top_residue(0);
    localparam [3:0] LAST_BANK = BANKS - 1;

    wire [21:0] s2_end_bucket;
    wire [3:0]  s2_end_bank;
    wire [3:0]  s2_top_bank;
    wire [3:0]  s2_before_end_bank;
    wire [21:0] s2_before_end_bucket;

    tre_residue_fold #(
        .BANKS (BANKS)
    ) u_residue_fold_end (
        .sum    (s2_end_sum),
        .offset (s2_flow[2:0]),
        .bank   (s2_end_bank)
    );

    tre_residue_fold #(
        .BANKS (BANKS)
    ) u_residue_fold_top (
        .sum    (TOP_RESIDUE),
        .offset (s2_flow[2:0]),
        .bank   (s2_top_bank)
    );

    assign s2_end_bucket = s2_end[31:10];
    assign s2_before_end_bucket = s2_end_bucket - 22'd1;
    assign s2_before_end_bank = (s2_end_bucket == 22'd0) ? s2_top_bank :
                                (s2_end_bank == 4'd0) ? LAST_BANK : s2_end_bank - 4'd1;

    // Decide queue, three entries with the head at entry 0
    wire       decide_pop;
    wire [1:0] push_index;
    wire [2:0] entry_load;
    wire [1:0] entry_shift;
    wire [2:0] entry_gclk;
    wire [2:0] entry_refresh;
    wire [2:0] entry_gate;
    wire [3:0] s2_final_bank;

    reg        dq0_evict;
    reg [95:0] dq0_word;
    reg [9:0]  dq0_flow;
    reg        dq0_need;
    reg [61:0] dq0_context;
    reg [3:0]  dq0_bank;
    reg [7:0]  dq0_row;
    reg [4:0]  dq0_span;
    reg [31:0] dq0_end;
    reg [21:0] dq0_end_bucket;
    reg [3:0]  dq0_end_bank;
    reg        dq1_evict;
    reg [95:0] dq1_word;
    reg [9:0]  dq1_flow;
    reg        dq1_need;
    reg [61:0] dq1_context;
    reg [3:0]  dq1_bank;
    reg [7:0]  dq1_row;
    reg [4:0]  dq1_span;
    reg [31:0] dq1_end;
    reg [21:0] dq1_end_bucket;
    reg [3:0]  dq1_end_bank;
    reg        dq2_evict;
    reg [95:0] dq2_word;
    reg [9:0]  dq2_flow;
    reg        dq2_need;
    reg [61:0] dq2_context;
    reg [3:0]  dq2_bank;
    reg [7:0]  dq2_row;
    reg [4:0]  dq2_span;
    reg [31:0] dq2_end;
    reg [21:0] dq2_end_bucket;
    reg [3:0]  dq2_end_bank;

    assign push_index = queue_count - {1'b0, decide_pop};
    assign s2_final_bank = s2_evict ? s2_bank : s2_hash_bank;

    assign entry_load[0] = s2_valid && (push_index == 2'd0);
    assign entry_load[1] = s2_valid && (push_index == 2'd1);
    assign entry_load[2] = s2_valid && (push_index == 2'd2);
    assign entry_shift[0] = decide_pop && (queue_count > 2'd1);
    assign entry_shift[1] = decide_pop && (queue_count > 2'd2);

    assign entry_refresh[0] = commit_valid && (commit_flow == dq0_flow);
    assign entry_refresh[1] = commit_valid && (commit_flow == dq1_flow);
    assign entry_refresh[2] = commit_valid && (commit_flow == dq2_flow);

    // Whether decide pops is known too late for a clock gate, so each gate
    // opens whenever its entry may load or shift, and the entry holds its
    // value through the data path otherwise
    assign entry_gate[0] = (s2_valid && (queue_count <= 2'd1)) || (queue_count > 2'd1) || entry_refresh[0];
    assign entry_gate[1] = (s2_valid && ((queue_count == 2'd1) || (queue_count == 2'd2))) ||
                           (queue_count > 2'd2) || entry_refresh[1];
    assign entry_gate[2] = (s2_valid && (queue_count >= 2'd2)) || entry_refresh[2];

    tre_clock_gate u_gate_entry0 (
        .clk         (clk),
        .enable      (entry_gate[0]),
        .test_enable (scan_en),
        .gclk        (entry_gclk[0])
    );

    tre_clock_gate u_gate_entry1 (
        .clk         (clk),
        .enable      (entry_gate[1]),
        .test_enable (scan_en),
        .gclk        (entry_gclk[1])
    );

    tre_clock_gate u_gate_entry2 (
        .clk         (clk),
        .enable      (entry_gate[2]),
        .test_enable (scan_en),
        .gclk        (entry_gclk[2])
    );

    always @(posedge entry_gclk[0]) begin
        if (entry_load[0]) begin
            dq0_evict <= s2_evict;
            dq0_word <= s2_word;
            dq0_flow <= s2_flow;
            dq0_need <= s2_need;
            dq0_context <= s2_resolved;
            dq0_bank <= s2_final_bank;
            dq0_row <= s2_row;
            dq0_span <= s2_span;
            dq0_end <= s2_end;
            dq0_end_bucket <= s2_before_end_bucket;
            dq0_end_bank <= s2_before_end_bank;
        end else if (entry_shift[0]) begin
            dq0_evict <= dq1_evict;
            dq0_word <= dq1_word;
            dq0_flow <= dq1_flow;
            dq0_need <= dq1_need;
            dq0_context <= current(dq1_flow, dq1_context, commit_valid, commit_flow, commit_context);
            dq0_bank <= dq1_bank;
            dq0_row <= dq1_row;
            dq0_span <= dq1_span;
            dq0_end <= dq1_end;
            dq0_end_bucket <= dq1_end_bucket;
            dq0_end_bank <= dq1_end_bank;
        end else if (entry_refresh[0]) begin
            dq0_context <= commit_context;
        end
    end

    always @(posedge entry_gclk[1]) begin
        if (entry_load[1]) begin
            dq1_evict <= s2_evict;
            dq1_word <= s2_word;
            dq1_flow <= s2_flow;
            dq1_need <= s2_need;
            dq1_context <= s2_resolved;
            dq1_bank <= s2_final_bank;
            dq1_row <= s2_row;
            dq1_span <= s2_span;
            dq1_end <= s2_end;
            dq1_end_bucket <= s2_before_end_bucket;
            dq1_end_bank <= s2_before_end_bank;
        end else if (entry_shift[1]) begin
            dq1_evict <= dq2_evict;
            dq1_word <= dq2_word;
            dq1_flow <= dq2_flow;
            dq1_need <= dq2_need;
            dq1_context <= current(dq2_flow, dq2_context, commit_valid, commit_flow, commit_context);
            dq1_bank <= dq2_bank;
            dq1_row <= dq2_row;
            dq1_span <= dq2_span;
            dq1_end <= dq2_end;
            dq1_end_bucket <= dq2_end_bucket;
            dq1_end_bank <= dq2_end_bank;
        end else if (entry_refresh[1]) begin
            dq1_context <= commit_context;
        end
    end

    always @(posedge entry_gclk[2]) begin
        if (entry_load[2]) begin
            dq2_evict <= s2_evict;
            dq2_word <= s2_word;
            dq2_flow <= s2_flow;
            dq2_need <= s2_need;
            dq2_context <= s2_resolved;
            dq2_bank <= s2_final_bank;
            dq2_row <= s2_row;
            dq2_span <= s2_span;
            dq2_end <= s2_end;
            dq2_end_bucket <= s2_before_end_bucket;
            dq2_end_bank <= s2_before_end_bank;
        end else if (entry_refresh[2]) begin
            dq2_context <= commit_context;
        end
    end

    // Occupancy of each entry's park row
    // S2 reads the bit, and every mark from decide that hits the row
    // updates it, so decide finds it in a register
    wire [15:0] s2_taken_all;
    wire        s2_taken;
    wire [2:0]  entry_marked;
    wire [2:0]  entry_taken_now;
    reg  [2:0]  entry_taken;

    assign s2_taken_all = {{(16 - BANKS){1'b0}}, lookup_taken};
    assign s2_taken = s2_taken_all[s2_final_bank];
    assign entry_marked[0] = mark_valid && (mark_bank == dq0_bank) && (mark_row == dq0_row);
    assign entry_marked[1] = mark_valid && (mark_bank == dq1_bank) && (mark_row == dq1_row);
    assign entry_marked[2] = mark_valid && (mark_bank == dq2_bank) && (mark_row == dq2_row);
    assign entry_taken_now = (entry_marked & {3{mark_set}}) | (~entry_marked & entry_taken);

    always @(posedge clk) begin
        if (entry_load[0]) begin
            entry_taken[0] <= s2_taken;
        end else if (entry_shift[0]) begin
            entry_taken[0] <= entry_taken_now[1];
        end else begin
            entry_taken[0] <= entry_taken_now[0];
        end
        if (entry_load[1]) begin
            entry_taken[1] <= s2_taken;
        end else if (entry_shift[1]) begin
            entry_taken[1] <= entry_taken_now[2];
        end else begin
            entry_taken[1] <= entry_taken_now[1];
        end
        if (entry_load[2]) begin
            entry_taken[2] <= s2_taken;
        end else begin
            entry_taken[2] <= entry_taken_now[2];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, s2_valid} - {1'b0, decide_pop};
        end
    end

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
            assert (!(s2_valid && (queue_count == 2'd3) && !decide_pop));
        end
    end
`endif

    // Look-through flag of the head
    // Set when next cycle's commit broadcast is for the flow of next
    // cycle's head. Which commit and which head depend on decide, so the
    // flow compares are made early and the commit picks one at the end.
    reg head_refresh;

    always @(posedge clk) begin
        if (rst) begin
            head_refresh <= 1'b0;
        end else if (hit_commit) begin
            head_refresh <= hit_flow == ((queue_count == 2'd0) ? s2_flow : dq0_flow);
        end else begin
            head_refresh <= decide_write && (dq0_flow == ((queue_count > 2'd1) ? dq1_flow : s2_flow));
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (reset_seen && !rst && (queue_count != 2'd0)) begin
            assert (head_refresh == entry_refresh[0]);
        end
    end
`endif

    // Decide: the head operation
    wire        d_valid;
    wire        d_evict;
    wire [95:0] d_word;
    wire [9:0]  d_flow;
    wire        d_need;
    wire [61:0] d_context;
    wire [3:0]  d_bank;
    wire [7:0]  d_row;
    wire [4:0]  d_span;
    wire [31:0] d_end;

    assign d_valid = queue_count != 2'd0;
    assign d_evict = dq0_evict;
    assign d_word = dq0_word;
    assign d_flow = dq0_flow;
    assign d_need = dq0_need;
    assign d_context = head_refresh ? commit_context : dq0_context;
    assign d_bank = dq0_bank;
    assign d_row = dq0_row;
    assign d_span = dq0_span;
    assign d_end = dq0_end;

    wire [15:0] live_all;
    wire [15:0] full_all;
    wire [1:0]  d_kind;
    wire        d_segment;
    wire        d_config_write;
    wire        d_config_read;
    wire        d_reject;
    wire        d_context_register;
    wire [31:0] expected;
    wire        open;
    wire        fin;
    wire [11:0] parked;
    wire [15:0] generation;
    wire [31:0] seq;
    wire [13:0] length;
    wire [31:0] handle;
    wire [5:0]  flags;
    wire [31:0] ahead;
    wire [31:0] end_ahead;
    wire        in_order;
    wire        future;
    wire        overlap;
    wire        taken;
    wire        open_syn;
    wire        closed_pass;
    wire        release_open;
    wire        released;
    wire        duplicate;
    wire        park;
    wire        drop;
    wire        evict_commit;
    wire        evict_current;
    wire        context_write;
    wire        push_job;
    wire [13:0] trim;
    wire [13:0] trim_open;
    wire [13:0] length_open;
    wire [13:0] release_length;
    wire [31:0] seq_end;
    wire        write_open;
    wire        generation_bump;
    reg  [61:0] new_context;

    assign live_all = {{(16 - BANKS){1'b0}}, evict_live};
    assign full_all = {{(16 - BANKS){1'b0}}, bank_full};
    assign d_kind = d_word[95:94];
    assign d_segment = !d_evict && (d_kind == 2'd0);
    assign d_config_write = !d_evict && (d_kind == 2'd1);
    assign d_config_read = !d_evict && (d_kind == 2'd2);
    assign d_reject = !d_evict && (d_kind == 2'd3);
    assign d_context_register = d_word[87:74] == CONTEXT_PAGE;

    assign expected = d_context[31:0];
    assign open = d_context[32];
    assign fin = d_context[33];
    assign parked = d_context[45:34];
    assign generation = d_context[61:46];

    assign seq = d_word[63:32];
    assign length = d_word[77:64];
    assign handle = d_word[31:0];
    assign flags = d_word[93:88];

    // The end comes from S1, so both differences are taken at once
    assign seq_end = d_end;
    assign ahead = seq - expected;
    assign end_ahead = seq_end - expected;
    assign in_order = ahead == 32'd0;
    assign future = !in_order && !ahead[31];
    assign overlap = !in_order && !future && (end_ahead != 32'd0) && !end_ahead[31];
    assign taken = entry_taken_now[0];

    // Classes, flags bit 0 SYN, 1 FIN, 2 RST
    assign open_syn = d_segment && !open && flags[0];
    assign closed_pass = d_segment && !open && !flags[0];
    assign release_open = d_segment && open && (in_order || overlap);
    assign released = open_syn || closed_pass || release_open;
    assign duplicate = d_segment && open && !in_order && !future && !overlap;
    assign park = d_segment && open && future && !taken;
    assign drop = d_segment && open && future && taken;
    assign evict_commit = d_evict && live_all[d_bank];
    assign evict_current = evict_commit && (d_word[47:32] == generation);

    // Trim and trimmed length are formed for every operation, and the class
    // only selects them
    assign trim_open = expected[13:0] - seq[13:0];
    assign length_open = length + seq[13:0] - expected[13:0];
    assign trim = release_open ? trim_open : 14'd0;
    assign release_length = release_open ? length_open : length;
    assign write_open = d_word[32];
    assign generation_bump = !open && write_open;

    always @* begin
        new_context = d_context;
        if (open_syn) begin
            new_context = {generation + 16'd1, 12'd0, flags[1], !flags[2], seq_end};
        end else if (release_open) begin
            new_context = {generation, parked, fin || flags[1], !flags[2], seq_end};
        end else if (park) begin
            new_context = {generation, parked + 12'd1, fin, open, expected};
        end else if (d_config_write && d_context_register) begin
            new_context = {generation_bump ? generation + 16'd1 : generation,
                           generation_bump ? 12'd0 : parked,
                           d_word[33], write_open, d_word[31:0]};
        end else if (evict_current) begin
            new_context = {generation, parked - 12'd1, fin, open, expected};
        end
    end

    assign context_write = open_syn || release_open || park || evict_current ||
                           (d_config_write && d_context_register);
    assign push_job = release_open && !flags[2] && (parked != 12'd0);

    // Decide takes the head only when the probe leaves the cycle free and
    // every queue it may push to has room
    wire d_go;

    assign d_go = d_valid && !hit_commit && egress_room && free_room &&
                  !(d_need && context_full[d_flow[1:0]]) &&
                  !(park && full_all[d_bank]) &&
                  !(push_job && job_full);
    assign decide_pop = d_go;

    // Commit broadcast
    // Registered once here, because it fans out to every context copy and
    // to the flow-context write queues
    reg        staged_valid;
    reg [9:0]  staged_flow;
    reg [61:0] staged_context;

    always @(posedge clk) begin
        if (rst) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= hit_commit || (d_go && context_write);
        end
    end

    always @(posedge clk) begin
        staged_flow <= hit_commit ? hit_flow : d_flow;
        staged_context <= hit_commit ? hit_context : new_context;
    end

    assign commit_valid = staged_valid;
    assign commit_flow = staged_flow;
    assign commit_context = staged_context;

    // Occupancy marks and retirements
    // The banks sit up to a wing away, so a set or clear of an occupancy bit,
    // with the row word of a park, reaches them a cycle after decide. Every
    // bank reads its bits through the mark in flight, so decide and P2 see
    // the map as if it had been written at once.
    reg         staged_mark;
    reg         staged_set;
    reg [3:0]   staged_bank;
    reg [7:0]   staged_row;
    reg [125:0] staged_word;
    reg         staged_retire;
    reg [3:0]   staged_retire_bank;
    wire        clear_valid;
    wire [3:0]  clear_bank;
    wire [7:0]  clear_row;

    assign clear_valid = hit_commit || (d_go && evict_commit);
    assign clear_bank = hit_commit ? hit_bank : d_bank;
    assign clear_row = hit_commit ? hit_row : d_row;

    always @(posedge clk) begin
        if (rst) begin
            staged_mark <= 1'b0;
            staged_retire <= 1'b0;
        end else begin
            staged_mark <= clear_valid || (d_go && park);
            staged_retire <= d_go && d_evict;
        end
    end

    always @(posedge clk) begin
        staged_set <= !hit_commit && park;
        staged_bank <= clear_bank;
        staged_row <= clear_row;
        staged_word <= {generation, now, flags, handle, length, seq, d_flow};
        staged_retire_bank <= d_bank;
    end

    assign mark_valid = staged_mark;
    assign mark_set = staged_set;
    assign mark_bank = staged_bank;
    assign mark_row = staged_row;
    assign write_word = staged_word;
    assign lookup_row = s2_row;
    assign retire_valid = staged_retire;
    assign retire_bank = staged_retire_bank;

    // Decide's own commit, for the probe unit's look-through flags and its
    // check of rows cleared under a pair in P2
    assign decide_write = d_go && context_write;
    assign decide_clear = d_go && evict_commit;
    assign decide_flow = d_flow;
    assign decide_bank = d_bank;
    assign decide_row = d_row;

    assign job_push = d_go && push_job;
    assign job_flow = d_flow;
    assign job_bucket = seq[31:10];
    assign job_bank = d_bank;
    assign job_span = d_span;
    assign job_split = d_span > 5'd1;
    assign job_end_bucket = dq0_end_bucket;
    assign job_end_bank = dq0_end_bank;
    assign job_context = new_context;

    // Configuration
    assign config_address = d_word[87:64];
    assign config_write = d_go && d_config_write && !d_context_register;
    assign config_write_data = d_word[63:0];

    // Outputs
    wire [63:0]  read_data;
    wire [127:0] release_word;
    wire [127:0] response_word;

    assign read_data = d_context_register ? {2'b00, d_context} : config_data;
    assign release_word = {2'b00, flags, d_flow, release_length,
                           release_open ? expected : seq, handle, trim,
                           1'b0, closed_pass, 16'h0000};
    assign response_word = {2'b01, 6'd0, d_word[87:64], read_data, 32'd0};

    assign egress_push = (hit_commit && hit_release) || (d_go && (released || d_config_read));
    assign egress_word = hit_commit ? hit_word : (d_config_read ? response_word : release_word);
    assign free_push = (hit_commit && hit_duplicate) || (d_go && (duplicate || drop || evict_commit));
    assign free_handle = hit_commit ? hit_handle : handle;

    // Counter events: released, trimmed, duplicates, parked, dropped,
    // evicted, closed, rejected
    assign count_events[0] = hit_release || (d_go && released);
    assign count_events[1] = hit_trimmed || (d_go && release_open && !in_order);
    assign count_events[2] = hit_duplicate || (d_go && duplicate);
    assign count_events[3] = d_go && park;
    assign count_events[4] = d_go && drop;
    assign count_events[5] = d_go && evict_commit;
    assign count_events[6] = d_go && closed_pass;
    assign count_events[7] = d_go && d_reject;

    // BIST drain
    // A start stops ingress, lets every accepted word finish, flushes the
    // table with one aging pass that takes every row as stale, and waits
    // for the output queues to empty before granting the macros. A request
    // that falls before the grant is an abort, and the flush still completes
    // so that no parked handle is lost.
    reg  flush_started;
    wire pipeline_empty;
    wire queues_empty;
    wire flushed;

    assign pipeline_empty = ingress_empty && !s1_valid && !s2_valid && (queue_count == 2'd0) && probe_idle;
    assign queues_empty = context_empty && (&bank_empty);
    assign flushed = flush_started && !flush_busy && (&evict_idle) && pipeline_empty && queues_empty &&
                     egress_empty && free_empty;

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_SWEEP;
        end else begin
            case (state)
                STATE_SWEEP: begin
                    if (!sweep_busy) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_IDLE: begin
                    if (bist_request) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (pipeline_empty && queues_empty) begin
                        state <= STATE_FLUSH;
                    end
                end
                STATE_FLUSH: begin
                    if (flushed) begin
                        state <= bist_request ? STATE_GRANT : STATE_SWEEP;
                    end
                end
                default: begin
                    if (!bist_request) begin
                        state <= STATE_SWEEP;
                    end
                end
            endcase
        end
    end

    // flush_busy rises the cycle after flush_start, so the exit waits a cycle
    always @(posedge clk) begin
        if (rst) begin
            flush_started <= 1'b0;
        end else begin
            flush_started <= state == STATE_FLUSH;
        end
    end

    assign flush_start = (state == STATE_FLUSH) && !flush_started;
    assign sweep_start = ((state == STATE_GRANT) && !bist_request) ||
                         ((state == STATE_FLUSH) && flushed && !bist_request);
    assign ingress_hold = (state != STATE_IDLE) || bist_request;
    assign aging_run = (state == STATE_IDLE) || (state == STATE_DRAIN) || (state == STATE_FLUSH);
    assign bist_grant = state == STATE_GRANT;

endmodule
