// Core register map and counters

module table_registers (
    input         clk,
    input         reset_n,

    input         request,
    input  [9:0]  request_address,
    input         request_write,
    input  [31:0] request_data,
    output        acknowledge,
    output [31:0] response_data,
    output        response_error,

    output        lookup_enable,
    output        learn_enable,
    output        interval_write,
    output [31:0] interval_data,
    input  [31:0] interval_value,
    output        version_valid,
    output [7:0]  version_address,
    output [63:0] version_data,

    input  [6:0]  record_count,
    input         current_generation,
    output        tables_cleared,
    output        core_ready,

    input  [3:0]  stat_lookup,
    input  [3:0]  stat_hit,
    input  [3:0]  stat_update,
    input  [3:0]  stat_malformed,
    input  [3:0]  stat_clear_done,
    input         learned_event,
    input         filtered_event,
    input         dropped_event,
    input  [3:0]  overwritten_event
);

    localparam CONTROL = 4;
    localparam INTERVAL = 5;
    localparam STATUS = 6;
    localparam VERSION_ADDRESS = 8;
    localparam VERSION_DATA_LOW = 9;
    localparam VERSION_DATA_HIGH = 10;
    localparam VERSION_WRITE = 11;
    localparam MALFORMED_COUNT = 12;
    localparam UPDATE_COUNT = 13;
    localparam LEARNED_COUNT = 14;
    localparam FILTERED_COUNT = 15;
    localparam DROPPED_COUNT = 16;
    localparam OVERWRITTEN_COUNT = 17;
    localparam LOOKUP_COUNT = 20;
    localparam HIT_COUNT = 24;

    localparam [31:0] LISTED = 32'h0FF3_FF70;

    reg  [1:0]   phase;
    reg          acknowledge_flag;
    reg  [31:0]  response;
    reg          response_fail;
    reg  [4:0]   access_address;
    reg          access_upper;
    reg          access_write;
    reg  [31:0]  access_data;
    reg  [31:0]  select;
    reg          access_error;

    reg  [1:0]   control;
    reg  [6:0]   queue_count_seen;
    reg  [7:0]   version_word_address;
    reg  [63:0]  version_word;
    reg          version_pulse;
    reg          interval_pulse;

    reg  [3:0]   lookup_seen;
    reg  [3:0]   hit_seen;
    reg  [3:0]   lookup_counted;
    reg  [3:0]   hit_counted;
    reg  [3:0]   update_seen;
    reg  [3:0]   malformed_seen;
    reg  [3:0]   clear_done_seen;
    reg          cleared;
    reg          cleared_copy;
    reg  [2:0]   update_amount;
    reg  [2:0]   malformed_amount;
    reg  [2:0]   overwritten_amount;
    reg  [31:0]  read_value;

    wire         request_synced;
    wire         execute;
    wire [31:0]  write_select;
    wire [31:0]  status;
    wire [895:0] register_value;

    integer k;
    genvar n;

    bit_sync request_sync (
        .clk    (clk),
        .data   (request),
        .synced (request_synced)
    );

    // capture, decode, then execute and acknowledge
    assign execute = phase == 2'd2;
    assign write_select = select & {32{execute & access_write & ~access_error}};

    always @(posedge clk) begin
        if (!reset_n) begin
            phase <= 2'd0;
            acknowledge_flag <= 1'b0;
        end else begin
            if ((phase == 2'd0) && request_synced && !acknowledge_flag) begin
                phase <= 2'd1;
            end else if (phase == 2'd1) begin
                phase <= 2'd2;
            end else if (execute) begin
                phase <= 2'd0;
                acknowledge_flag <= 1'b1;
            end else if (acknowledge_flag && !request_synced) begin
                acknowledge_flag <= 1'b0;
            end
        end
    end

    // the APB side holds these while the request is up
    always @(posedge clk) begin
        if ((phase == 2'd0) && request_synced && !acknowledge_flag) begin
            access_address <= request_address[4:0];
            access_upper <= |request_address[9:5];
            access_write <= request_write;
            access_data <= request_data;
        end
        if (phase == 2'd1) begin
            select <= (32'd1 << access_address) & LISTED & {32{~access_upper}};
            access_error <= access_upper | ~LISTED[access_address] | (access_write & (access_address == 5'd6));
        end
    end

    // response held without reset while the acknowledge is up
    always @(posedge clk) begin
        if (execute) begin
            response <= access_error ? 32'd0 : read_value;
            response_fail <= access_error;
        end
    end

    // control and version registers
    always @(posedge clk) begin
        if (!reset_n) begin
            control <= 2'b00;
            version_word_address <= 8'd0;
            version_word <= 64'd0;
            version_pulse <= 1'b0;
            interval_pulse <= 1'b0;
        end else begin
            if (write_select[CONTROL]) begin
                control <= access_data[1:0];
            end
            if (write_select[VERSION_ADDRESS]) begin
                version_word_address <= access_data[7:0];
            end
            if (write_select[VERSION_DATA_LOW]) begin
                version_word[31:0] <= access_data;
            end
            if (write_select[VERSION_DATA_HIGH]) begin
                version_word[63:32] <= access_data;
            end
            version_pulse <= write_select[VERSION_WRITE] & access_data[0];
            interval_pulse <= write_select[INTERVAL];
        end
    end

    // sample the queue count for STATUS
    // The sample lets the count itself sit beside the queue in the east column.
    always @(posedge clk) begin
        queue_count_seen <= record_count;
    end

    // partition events and table state
    // The seen registers stand at each partition's pins, so a second stage carries the lookup and hit pulses
    // across the strip to their counters, as the amount registers do for the summed events.
    always @(posedge clk) begin
        if (!reset_n) begin
            lookup_seen <= 4'd0;
            hit_seen <= 4'd0;
            lookup_counted <= 4'd0;
            hit_counted <= 4'd0;
            update_seen <= 4'd0;
            malformed_seen <= 4'd0;
            clear_done_seen <= 4'd0;
            update_amount <= 3'd0;
            malformed_amount <= 3'd0;
            overwritten_amount <= 3'd0;
        end else begin
            lookup_seen <= stat_lookup;
            hit_seen <= stat_hit;
            lookup_counted <= lookup_seen;
            hit_counted <= hit_seen;
            update_seen <= stat_update;
            malformed_seen <= stat_malformed;
            clear_done_seen <= stat_clear_done;
            update_amount <= {2'd0, update_seen[0]} + {2'd0, update_seen[1]} + {2'd0, update_seen[2]} + {2'd0, update_seen[3]};
            malformed_amount <= {2'd0, malformed_seen[0]} + {2'd0, malformed_seen[1]} + {2'd0, malformed_seen[2]} + {2'd0, malformed_seen[3]};
            overwritten_amount <= {2'd0, overwritten_event[0]} + {2'd0, overwritten_event[1]} + {2'd0, overwritten_event[2]} + {2'd0, overwritten_event[3]};
        end
    end

    // register the cleared flag for each side
    // The APB side at the west end and the router at the east end each take a copy of their own. The block is
    // kept, or synthesis merges the two into one register again (run T28).
    (* keep *)
    always @(posedge clk) begin
        if (!reset_n) begin
            cleared <= 1'b0;
            cleared_copy <= 1'b0;
        end else begin
            cleared <= &clear_done_seen;
            cleared_copy <= &clear_done_seen;
        end
    end

    // counters, one per register
    table_counter malformed_counter (
        .clk     (clk),
        .reset_n (reset_n),
        .clear   (write_select[MALFORMED_COUNT]),
        .amount  (malformed_amount),
        .value   (register_value[32*MALFORMED_COUNT +: 32])
    );

    table_counter update_counter (
        .clk     (clk),
        .reset_n (reset_n),
        .clear   (write_select[UPDATE_COUNT]),
        .amount  (update_amount),
        .value   (register_value[32*UPDATE_COUNT +: 32])
    );

    table_counter learned_counter (
        .clk     (clk),
        .reset_n (reset_n),
        .clear   (write_select[LEARNED_COUNT]),
        .amount  ({2'd0, learned_event}),
        .value   (register_value[32*LEARNED_COUNT +: 32])
    );

    table_counter filtered_counter (
        .clk     (clk),
        .reset_n (reset_n),
        .clear   (write_select[FILTERED_COUNT]),
        .amount  ({2'd0, filtered_event}),
        .value   (register_value[32*FILTERED_COUNT +: 32])
    );

    table_counter dropped_counter (
        .clk     (clk),
        .reset_n (reset_n),
        .clear   (write_select[DROPPED_COUNT]),
        .amount  ({2'd0, dropped_event}),
        .value   (register_value[32*DROPPED_COUNT +: 32])
    );

    table_counter overwritten_counter (
        .clk     (clk),
        .reset_n (reset_n),
        .clear   (write_select[OVERWRITTEN_COUNT]),
        .amount  (overwritten_amount),
        .value   (register_value[32*OVERWRITTEN_COUNT +: 32])
    );

    generate
        for (n = 0; n < 4; n = n + 1) begin : pipe_counter_block
            table_counter lookup_counter (
                .clk     (clk),
                .reset_n (reset_n),
                .clear   (write_select[LOOKUP_COUNT + n]),
                .amount  ({2'd0, lookup_counted[n]}),
                .value   (register_value[32*(LOOKUP_COUNT + n) +: 32])
            );

            table_counter hit_counter (
                .clk     (clk),
                .reset_n (reset_n),
                .clear   (write_select[HIT_COUNT + n]),
                .amount  ({2'd0, hit_counted[n]}),
                .value   (register_value[32*(HIT_COUNT + n) +: 32])
            );
        end
    endgenerate

    // read multiplexer
    assign status = {21'd0, cleared, current_generation, queue_count_seen == 7'd64, 1'b0, queue_count_seen};
    assign register_value[32*CONTROL-1:0] = 128'd0;
    assign register_value[32*CONTROL +: 32] = {30'd0, control};
    assign register_value[32*INTERVAL +: 32] = interval_value;
    assign register_value[32*STATUS +: 32] = status;
    assign register_value[32*(STATUS+1) +: 32] = 32'd0;
    assign register_value[32*VERSION_ADDRESS +: 32] = {24'd0, version_word_address};
    assign register_value[32*VERSION_DATA_LOW +: 32] = version_word[31:0];
    assign register_value[32*VERSION_DATA_HIGH +: 32] = version_word[63:32];
    assign register_value[32*VERSION_WRITE +: 32] = 32'd0;
    assign register_value[32*(OVERWRITTEN_COUNT+1) +: 64] = 64'd0;

    always @* begin
        read_value = 32'd0;
        for (k = 0; k < 28; k = k + 1) begin
            read_value = read_value | (register_value[32*k +: 32] & {32{select[k]}});
        end
    end

    assign acknowledge = acknowledge_flag;
    assign response_data = response;
    assign response_error = response_fail;
    assign lookup_enable = control[0];
    assign learn_enable = control[1];
    assign interval_write = interval_pulse;
    assign interval_data = access_data;
    assign version_valid = version_pulse;
    assign version_address = version_word_address;
    assign version_data = version_word;
    // One flag for both sides stood 1,314 ps of wire from the router in run T27's placement (-387.4 ps).
    assign tables_cleared = cleared_copy;
    assign core_ready = cleared;

endmodule
