// Four-state reset harness of the partition
`timescale 1ns/1ps

module fourstate_lookup_pipe;

    localparam real CORE_PERIOD = 1.0;
    localparam integer RESET_CYCLES = 40;
    localparam integer CYCLES = 300;
    localparam integer CONTROLS = 10;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    // Hold the test inputs low from time 0, as the chip ties them in functional operation. The scan flops
    // take their synchronous reset through D only while scan_enable is 0, so an X on it during reset would
    // leave a netlist's reset flops unknown.
    reg          scan_enable = 1'b0;
    reg          test_mode = 1'b0;
    reg  [7:0]   scan_in;
    reg          lookup_valid;
    reg  [295:0] lookup_key;
    reg  [9:0]   lookup_vip;
    reg  [11:0]  lookup_tag;
    reg          lookup_enable;
    reg          update_valid;
    reg  [63:0]  update_data;
    reg          update_version_valid;
    reg  [7:0]   update_version_address;
    reg  [63:0]  update_version_data;

    wire [7:0]   scan_out;
    wire         lookup_ready;
    wire         result_valid;
    wire [11:0]  result_tag;
    wire         result_hit;
    wire [5:0]   result_version;
    wire         candidate_valid;
    wire [295:0] candidate_key;
    wire [9:0]   candidate_vip;
    wire [5:0]   candidate_version;
    wire [5:0]   candidate_hint;
    wire [12:0]  candidate_position0;
    wire [12:0]  candidate_position1;
    wire [12:0]  candidate_position2;
    wire         update_credit;
    wire         stat_lookup;
    wire         stat_hit;
    wire         stat_update;
    wire         stat_malformed;
    wire         stat_clear_done;

    lookup_pipe dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_enable            (scan_enable),
        .test_mode              (test_mode),
        .scan_in                (scan_in),
        .scan_out               (scan_out),
        .lookup_valid           (lookup_valid),
        .lookup_key             (lookup_key),
        .lookup_vip             (lookup_vip),
        .lookup_tag             (lookup_tag),
        .lookup_ready           (lookup_ready),
        .lookup_enable          (lookup_enable),
        .result_valid           (result_valid),
        .result_tag             (result_tag),
        .result_hit             (result_hit),
        .result_version         (result_version),
        .candidate_valid        (candidate_valid),
        .candidate_key          (candidate_key),
        .candidate_vip          (candidate_vip),
        .candidate_version      (candidate_version),
        .candidate_hint         (candidate_hint),
        .candidate_position0    (candidate_position0),
        .candidate_position1    (candidate_position1),
        .candidate_position2    (candidate_position2),
        .update_valid           (update_valid),
        .update_data            (update_data),
        .update_credit          (update_credit),
        .update_version_valid   (update_version_valid),
        .update_version_address (update_version_address),
        .update_version_data    (update_version_data),
        .stat_lookup            (stat_lookup),
        .stat_hit               (stat_hit),
        .stat_update            (stat_update),
        .stat_malformed         (stat_malformed),
        .stat_clear_done        (stat_clear_done)
    );

    wire [CONTROLS-1:0] controls = {lookup_ready, result_valid, result_hit, candidate_valid, update_credit,
                                    stat_lookup, stat_hit, stat_update, stat_malformed, stat_clear_done};

    function automatic [8*16-1:0] control_name(input integer bit_index);
        case (bit_index)
            9: control_name = "lookup_ready";
            8: control_name = "result_valid";
            7: control_name = "result_hit";
            6: control_name = "candidate_valid";
            5: control_name = "update_credit";
            4: control_name = "stat_lookup";
            3: control_name = "stat_hit";
            2: control_name = "stat_update";
            1: control_name = "stat_malformed";
            default: control_name = "stat_clear_done";
        endcase
    endfunction

    always #(CORE_PERIOD / 2) clk = ~clk;

    // Hold the reset for its minimum length at the port
    // The port's reset is the top's synchronized reset, low for at least 40 core cycles and changing just
    // after a rising edge. Every other input except the test pins is X until the release and is then driven
    // idle, with data inputs left X. The lookup enable is driven 1, so that lookup_ready rises when the
    // clear ends.
    integer edges = 0;

    always @(posedge clk) begin
        edges <= edges + 1;
        if (edges == RESET_CYCLES - 1) begin
            rst_n <= 1'b1;
            lookup_valid <= 1'b0;
            lookup_enable <= 1'b1;
            update_valid <= 1'b0;
            update_version_valid <= 1'b0;
            $display("fourstate: rst_n released after %0d edges, inputs idle", RESET_CYCLES);
        end
    end

    initial begin
        $display("fourstate: inputs X, rst_n low at 0 ns");
    end

    // Sample every control output in the middle of each cycle
    integer samples = 0;
    integer failures = 0;
    integer bit_index;

    always @(negedge clk) begin
        if (rst_n === 1'b1 && samples < CYCLES) begin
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
