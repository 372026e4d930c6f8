// Egress queue: released descriptors and read responses to the core. A push
// from decide is registered before it takes a slot, because decide settles
// too late for the slot's clock gate. out_data leaves from a register that
// holds a copy of the head slot, to keep the port budget.

module tre_egress (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          push,
    input  wire [127:0]  word,
    output wire          room,
    output wire          empty,
    output wire          out_valid,
    input  wire          out_ready,
    output wire [127:0]  out_data
);

    reg  [1:0]       write_slot;
    reg  [1:0]       read_slot;
    reg  [2:0]       count;
    reg              full;
    reg              port_valid;
    wire [2:0]       count_next;
    wire             pop;
    wire [4*128-1:0] slot_word;
    wire [1:0]       next_read;
    reg  [127:0]     head;

    assign pop = out_ready && (count != 3'd0);

    // Push stage, counted as an entry
    reg         staged;
    reg [127:0] staged_word;

    always @(posedge clk) begin
        if (rst) begin
            staged <= 1'b0;
        end else begin
            staged <= push;
        end
    end

    always @(posedge clk) begin
        staged_word <= word;
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            reg  [127:0] data;
            wire         gclk;

            tre_clock_gate u_gate (
                .clk         (clk),
                .enable      (staged && (write_slot == slot)),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                data <= staged_word;
            end

            assign slot_word[slot*128 +: 128] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            count <= 3'd0;
        end else begin
            if (staged) begin
                write_slot <= write_slot + 2'd1;
            end
            if (pop) begin
                read_slot <= read_slot + 2'd1;
            end
            count <= count_next;
        end
    end

    // Whether the next cycle's push would find no room, registered because
    // decide's check of it comes first in its cycle. The push of this cycle
    // is known late and selects between the two outcomes.
    assign count_next = count + {2'b00, staged} - {2'b00, pop};

    // The port's valid has a flop of its own, off the queue's control logic
    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= count_next != 3'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            full <= 1'b0;
        end else if (push) begin
            full <= count_next >= 3'd3;
        end else begin
            full <= count_next == 3'd4;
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
            assert (!(push && !room));
            assert (!(staged && (count == 3'd4)));
            assert (full == ((count + {2'b00, staged}) >= 3'd4));
            assert (port_valid == (count != 3'd0));
        end
    end
`endif

    // Head copy
    assign next_read = pop ? read_slot + 2'd1 : read_slot;

    always @(posedge clk) begin
        if (staged && (write_slot == next_read)) begin
            head <= staged_word;
        end else begin
            head <= slot_word[next_read*128 +: 128];
        end
    end

    assign room = !full;
    assign empty = (count == 3'd0) && !staged;
    assign out_valid = port_valid;
    assign out_data = head;

endmodule
