// Four-state reset harness of the top
`timescale 1ns/1ps

module fourstate_connection_table;

    localparam real CORE_PERIOD = 1.0;
    localparam real APB_PERIOD = 10.0;
    localparam real RELEASE = 40.2;
    localparam integer CYCLES = 300;
    localparam integer CONTROLS = 16;

    reg clk = 1'b0;
    reg apb_clk = 1'b0;
    reg rst_n = 1'b0;
    reg apb_rst_n = 1'b1;

    reg [3:0]    lookup_valid;
    reg [1183:0] lookup_key;
    reg [39:0]   lookup_vip;
    reg [47:0]   lookup_tag;
    reg          learn_ready;
    reg          insert_valid;
    reg [63:0]   insert_data;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg [11:0]   apb_paddr;
    reg [31:0]   apb_pwdata;
    // Hold the test inputs low from time 0, as the chip ties them in functional operation. The scan flops
    // take their synchronous reset through D only while scan_enable is 0, and test_mode selects the reset
    // synchronizers' bypass, so an X on either during reset would leave a netlist's reset flops unknown.
    reg          scan_enable = 1'b0;
    reg          test_mode = 1'b0;
    reg [39:0]   scan_in;

    wire [3:0]   lookup_ready;
    wire [3:0]   result_valid;
    wire [47:0]  result_tag;
    wire [3:0]   result_hit;
    wire [23:0]  result_version;
    wire         learn_valid;
    wire [127:0] learn_data;
    wire         insert_ready;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [39:0]  scan_out;

    connection_table dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .lookup0_valid   (lookup_valid[0]),
        .lookup0_key     (lookup_key[295:0]),
        .lookup0_vip     (lookup_vip[9:0]),
        .lookup0_tag     (lookup_tag[11:0]),
        .lookup0_ready   (lookup_ready[0]),
        .result0_valid   (result_valid[0]),
        .result0_tag     (result_tag[11:0]),
        .result0_hit     (result_hit[0]),
        .result0_version (result_version[5:0]),
        .lookup1_valid   (lookup_valid[1]),
        .lookup1_key     (lookup_key[591:296]),
        .lookup1_vip     (lookup_vip[19:10]),
        .lookup1_tag     (lookup_tag[23:12]),
        .lookup1_ready   (lookup_ready[1]),
        .result1_valid   (result_valid[1]),
        .result1_tag     (result_tag[23:12]),
        .result1_hit     (result_hit[1]),
        .result1_version (result_version[11:6]),
        .lookup2_valid   (lookup_valid[2]),
        .lookup2_key     (lookup_key[887:592]),
        .lookup2_vip     (lookup_vip[29:20]),
        .lookup2_tag     (lookup_tag[35:24]),
        .lookup2_ready   (lookup_ready[2]),
        .result2_valid   (result_valid[2]),
        .result2_tag     (result_tag[35:24]),
        .result2_hit     (result_hit[2]),
        .result2_version (result_version[17:12]),
        .lookup3_valid   (lookup_valid[3]),
        .lookup3_key     (lookup_key[1183:888]),
        .lookup3_vip     (lookup_vip[39:30]),
        .lookup3_tag     (lookup_tag[47:36]),
        .lookup3_ready   (lookup_ready[3]),
        .result3_valid   (result_valid[3]),
        .result3_tag     (result_tag[47:36]),
        .result3_hit     (result_hit[3]),
        .result3_version (result_version[23:18]),
        .learn_valid     (learn_valid),
        .learn_data      (learn_data),
        .learn_ready     (learn_ready),
        .insert_valid    (insert_valid),
        .insert_data     (insert_data),
        .insert_ready    (insert_ready),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .scan_enable     (scan_enable),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    wire [CONTROLS-1:0] controls = {lookup_ready, result_valid, result_hit, learn_valid, insert_ready,
                                    apb_pready, apb_pslverr};

    function automatic [8*16-1:0] control_name(input integer bit_index);
        case (bit_index)
            15: control_name = "lookup3_ready";
            14: control_name = "lookup2_ready";
            13: control_name = "lookup1_ready";
            12: control_name = "lookup0_ready";
            11: control_name = "result3_valid";
            10: control_name = "result2_valid";
            9:  control_name = "result1_valid";
            8:  control_name = "result0_valid";
            7:  control_name = "result3_hit";
            6:  control_name = "result2_hit";
            5:  control_name = "result1_hit";
            4:  control_name = "result0_hit";
            3:  control_name = "learn_valid";
            2:  control_name = "insert_ready";
            1:  control_name = "apb_pready";
            default: control_name = "apb_pslverr";
        endcase
    endfunction

    // Run both clocks
    // The APB clock is offset so that no edge of it meets a core edge or the reset release.
    always #(CORE_PERIOD / 2) clk = ~clk;

    initial begin
        #3.3;
        forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
    end

    // Apply both resets, ending together
    // rst_n is low for 40 ns and apb_rst_n for 20 ns, their minimum lengths. Every other input except the test
    // pins is X until the release and is then driven idle, with data inputs left X.
    initial begin
        $display("fourstate: inputs X, rst_n low at 0 ns");
        #(RELEASE - 20.0);
        apb_rst_n = 1'b0;
        $display("fourstate: apb_rst_n low at %0.1f ns", $realtime);
        #20.0;
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        lookup_valid = 4'b0;
        learn_ready = 1'b1;
        insert_valid = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        $display("fourstate: both resets released at %0.1f ns, inputs idle", $realtime);
    end

    // Sample every control output in the middle of each core cycle
    integer samples = 0;
    integer failures = 0;
    integer bit_index;

    always @(negedge clk) begin
        if ($realtime > RELEASE && samples < CYCLES) begin
            samples = samples + 1;
            for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
                if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
                    failures = failures + 1;
                    if (failures <= 20) begin
                        $display("fourstate: cycle %0d: %0s is %b", samples, control_name(bit_index),
                                 controls[bit_index]);
                    end
                end
            end
            if (samples % 100 == 0) begin
                $display("fourstate: cycle %0d, %0d unknown control values so far, controls %b", samples,
                         failures, controls);
            end
            if (samples == CYCLES) begin
                $display("FOURSTATE SUMMARY samples=%0d controls=%0d failures=%0d", samples, CONTROLS, failures);
                $finish;
            end
        end
    end

endmodule
