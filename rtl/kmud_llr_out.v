// LLR output: the beat register at the llr_ port and a 16-entry FIFO behind it.
//
// A beat assembled at edge 10 goes straight into the port register when the FIFO is empty and the register
// is free, and into the FIFO otherwise. Each beat that enters the port register returns one credit to the
// slot manager, which never has more groups in flight than the FIFO has entries, so the lanes never stall.
// We also time the first and the last beat of each pass for the CYCLES register.
module kmud_llr_out #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                reset_n,

    input  wire [LANES*40-1:0] llr_field,
    input  wire                beat_valid,
    input  wire                beat_first,
    input  wire                beat_last,
    input  wire [7:0]          beat_tag,
    input  wire [2:0]          beat_iteration,
    input  wire                beat_final,
    input  wire [LANES-1:0]    beat_slot_valid,
    input  wire [15:0]         llr_span,

    output wire [127:0]        llr_tdata,
    output wire [14:0]         llr_tuser,
    output reg                 llr_tvalid,
    output wire                llr_tlast,
    input  wire                llr_tready,

    output reg                 credit_return,
    output reg  [15:0]         cycles_iteration,
    output reg  [15:0]         cycles_latency
);

    localparam FIELDS = LANES * 40;
    localparam WIDTH = FIELDS + LANES + 14;
    localparam [15:0] LATENCY = 16'd11;

    // Entry: first, last, final, iteration, tag, slot valid, fields
    wire [WIDTH-1:0] beat_entry = {beat_first, beat_last, beat_final, beat_iteration, beat_tag, beat_slot_valid, llr_field};

    reg  [WIDTH-1:0] store [0:15];
    reg  [3:0]       write_pointer;
    reg  [3:0]       read_pointer;
    reg  [4:0]       count;
    reg  [WIDTH-1:0] port_entry;

    wire             empty = count == 5'd0;
    wire             take = llr_tvalid & llr_tready;
    wire             load = ~llr_tvalid | take;
    wire             bypass = load & empty & beat_valid;
    wire             pop = load & ~empty;
    wire             push = beat_valid & ~bypass;
    wire [WIDTH-1:0] head = store[read_pointer];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            llr_tvalid <= 1'b0;
            port_entry <= {WIDTH{1'b0}};
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            credit_return <= 1'b0;
        end else begin
            credit_return <= bypass | pop;
            count <= count + {4'd0, push} - {4'd0, pop};
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (load) begin
                llr_tvalid <= ~empty | beat_valid;
            end
            if (load && (!empty || beat_valid)) begin
                port_entry <= empty ? beat_entry : head;
            end
        end
    end

    // Every beat is written at the write pointer, which moves only when the beat stays in the FIFO. That
    // keeps llr_tready off the store's enables. The credit rule keeps a full FIFO from being written.
    always @(posedge clk) begin
        if (beat_valid) begin
            store[write_pointer] <= beat_entry;
        end
    end

    // Slots at and above LANES stay zero
    reg [127:0] port_data;
    reg [14:0]  port_user;

    always @(*) begin
        port_data = 128'd0;
        port_data[FIELDS-1:0] = port_entry[FIELDS-1:0];
        port_user = 15'd0;
        port_user[11:0] = port_entry[FIELDS + LANES +: 12];
        port_user[12 +: LANES] = port_entry[FIELDS +: LANES];
    end

    assign llr_tdata = port_data;
    assign llr_tuser = port_user;
    assign llr_tlast = port_entry[WIDTH-2];

    // The credit rule keeps the FIFO from overflowing
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(push && !pop && count == 5'd16));
        end
    end

    // Timing of the newest first and last beats. A newer marked beat that enters the FIFO behind an older
    // one restarts the count, and the older one is skipped when it reaches the port.
    wire        load_first = load & (empty ? (beat_valid & beat_first) : head[WIDTH-1]);
    wire        load_last = load & (empty ? (beat_valid & beat_last) : head[WIDTH-2]);
    wire        queue_first = push & beat_first;
    wire        queue_last = push & beat_last;
    reg  [15:0] first_count;
    reg  [15:0] last_count;
    reg  [4:0]  first_skip;
    reg  [4:0]  last_skip;
    reg         first_pending;
    reg         last_pending;
    wire [16:0] last_start = {1'b0, llr_span} + {1'b0, LATENCY};
    wire [15:0] last_start_saturated = last_start[16] ? 16'hFFFF : last_start[15:0];
    wire        first_taken = load_first & !bypass & first_skip == 5'd0;
    wire        last_taken = load_last & !bypass & last_skip == 5'd0;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_count <= 16'd0;
            last_count <= 16'd0;
            first_skip <= 5'd0;
            last_skip <= 5'd0;
            first_pending <= 1'b0;
            last_pending <= 1'b0;
            cycles_iteration <= 16'd0;
            cycles_latency <= 16'd0;
        end else begin
            if (first_count != 16'hFFFF) begin
                first_count <= first_count + 16'd1;
            end
            if (last_count != 16'hFFFF) begin
                last_count <= last_count + 16'd1;
            end

            if (bypass && beat_first) begin
                cycles_latency <= LATENCY;
            end else if (first_taken) begin
                cycles_latency <= (first_count == 16'hFFFF) ? 16'hFFFF : first_count + 16'd1;
            end
            if (bypass && beat_last) begin
                cycles_iteration <= last_start_saturated;
            end else if (last_taken) begin
                cycles_iteration <= (last_count == 16'hFFFF) ? 16'hFFFF : last_count + 16'd1;
            end

            first_skip <= first_skip + {4'd0, queue_first & first_pending & !first_taken}
                                     - {4'd0, load_first & !bypass & first_skip != 5'd0};
            last_skip <= last_skip + {4'd0, queue_last & last_pending & !last_taken}
                                   - {4'd0, load_last & !bypass & last_skip != 5'd0};
            if (queue_first) begin
                first_pending <= 1'b1;
                first_count <= LATENCY;
            end else if (first_taken) begin
                first_pending <= 1'b0;
            end
            if (queue_last) begin
                last_pending <= 1'b1;
                last_count <= last_start_saturated;
            end else if (last_taken) begin
                last_pending <= 1'b0;
            end
        end
    end

endmodule
