// APB slave and access handshake, APB side

module table_apb_slave (
    input         apb_clk,
    input         reset_n,
    input         core_reset_n,

    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    input         core_ready,
    output        request,
    output [9:0]  request_address,
    output        request_write,
    output [31:0] request_data,
    input         acknowledge,
    input  [31:0] response_data,
    input         response_error
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] PENDING = 2'd2;

    localparam [31:0] BLOCK_ID = 32'h4354_0001;

    reg  [1:0]  state;
    reg         request_flag;
    reg  [9:0]  hold_address;
    reg         hold_write;
    reg  [31:0] hold_data;
    reg         ready;
    reg         error;
    reg  [31:0] read_data;

    wire        ready_flag_first;
    wire        ready_flag;
    wire        acknowledge_synced;
    wire        start;
    wire        local_access;
    wire        raise;
    wire        abandon;
    wire        answer;
    wire [31:0] local_data;

    // core ready flag, cleared by the raw core reset
    table_ready_sync ready_sync (
        .clk     (apb_clk),
        .clear_n (core_reset_n),
        .data    (core_ready),
        .synced  (ready_flag_first)
    );

    // two more stages, so the flag only moves on an APB edge
    bit_sync ready_retime (
        .clk    (apb_clk),
        .data   (ready_flag_first),
        .synced (ready_flag)
    );

    bit_sync acknowledge_sync (
        .clk    (apb_clk),
        .data   (acknowledge),
        .synced (acknowledge_synced)
    );

    // access control
    assign start = (state == IDLE) & apb_psel & ~ready;
    assign local_access = apb_paddr[11:3] == 9'd0;
    assign local_data = apb_paddr[2] ? {31'd0, ready_flag} : BLOCK_ID;
    assign raise = ((start & ~local_access) | (state == WAIT)) & ready_flag & ~acknowledge_synced;
    assign abandon = ((start & ~local_access) | (state == WAIT) | (state == PENDING)) & ~ready_flag;
    assign answer = (state == PENDING) & ready_flag & acknowledge_synced;

    always @(posedge apb_clk) begin
        if (!reset_n) begin
            state <= IDLE;
            request_flag <= 1'b0;
            ready <= 1'b0;
            error <= 1'b0;
            read_data <= 32'd0;
        end else begin
            ready <= 1'b0;
            error <= 1'b0;
            read_data <= 32'd0;
            if (start & local_access) begin
                ready <= 1'b1;
                error <= apb_pwrite;
                read_data <= apb_pwrite ? 32'd0 : local_data;
            end else if (abandon) begin
                state <= IDLE;
                request_flag <= 1'b0;
                ready <= 1'b1;
                error <= 1'b1;
            end else if (raise) begin
                state <= PENDING;
                request_flag <= 1'b1;
            end else if (start) begin
                state <= WAIT;
            end else if (answer) begin
                state <= IDLE;
                request_flag <= 1'b0;
                ready <= 1'b1;
                error <= response_error;
                read_data <= response_error ? 32'd0 : response_data;
            end
        end
    end

    // access held for the core while the request is up
    always @(posedge apb_clk) begin
        if (raise) begin
            hold_address <= apb_paddr[11:2];
            hold_write <= apb_pwrite;
            hold_data <= apb_pwdata;
        end
    end

    assign apb_pready = ready & reset_n;
    assign apb_pslverr = error;
    assign apb_prdata = read_data;
    assign request = request_flag;
    assign request_address = hold_address;
    assign request_write = hold_write;
    assign request_data = hold_data;

endmodule
