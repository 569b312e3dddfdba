// Two-generation learning filter

module table_learning_filter (
    input          clk,
    input          reset_n,
    input          scan_enable,

    input          grant_valid,
    input  [319:0] grant_record,
    input  [20:0]  grant_words,
    input  [17:0]  grant_bits,

    input          learn_enable,
    input          room_below63,
    input          room_below64,

    input          interval_write,
    input  [31:0]  interval_data,
    output [31:0]  interval_value,
    output         current_generation,

    output         queue_write,
    output [319:0] queue_record,
    output         learned_event,
    output         filtered_event,
    output         dropped_event
);

    // first stage, loaded at the grant
    reg          f1_valid;
    reg  [319:0] f1_record;
    reg  [20:0]  f1_words;
    reg  [191:0] f1_masks;

    // second stage, loaded at the read
    reg          f2_valid;
    reg  [319:0] f2_record_n;
    reg  [20:0]  f2_words_n;
    reg  [191:0] f2_masks_n;
    wire [319:0] f2_record = ~f2_record_n;
    wire [20:0]  f2_words = ~f2_words_n;
    wire [191:0] f2_masks = ~f2_masks_n;
    reg          f2_generation;
    reg  [5:0]   f2_word_valid;
    reg  [5:0]   near_match;
    reg  [5:0]   far_match;

    // decision register and the admission before it
    reg          d_admit;
    reg  [319:0] d_record;
    reg  [20:0]  d_words;
    reg  [191:0] d_masks;
    reg          d_generation;
    reg  [191:0] d_corrected;
    reg  [2:0]   d_full_mask;
    reg  [191:0] d2_corrected;
    reg          filtered;
    reg          dropped;

    // generation state
    reg          generation;
    reg  [31:0]  interval_register;
    reg  [31:0]  interval_count;
    reg          count_at_one;
    reg  [767:0] word_valid;

    wire         f1_clk;
    wire         f2_clk;
    wire         d_clk;
    wire [383:0] read_data;
    wire [5:0]   sampled_valid;
    wire [5:0]   next_near_match;
    wire [5:0]   next_far_match;
    wire [5:0]   raw_bit;
    wire [2:0]   near_bit;
    wire [2:0]   far_bit;
    wire [5:0]   filter_bit;
    wire         seen;
    wire         room;
    wire         admit;
    wire [191:0] corrected;
    wire [2:0]   full_mask;
    wire         swap;
    wire [31:0]  interval_clamped;

    wire [191:0] grant_masks;
    wire [383:0] write_row;

    genvar m;
    genvar w;
    genvar g;

    // grant into the first stage, bit index decoded to a one-hot mask
    always @(posedge clk) begin
        if (!reset_n) begin
            f1_valid <= 1'b0;
        end else begin
            f1_valid <= grant_valid;
        end
    end

    clock_gate f1_gate (
        .clk         (clk),
        .enable      (grant_valid),
        .test_enable (scan_enable),
        .gated_clk   (f1_clk)
    );

    always @(posedge f1_clk) begin
        f1_record <= grant_record;
        f1_words <= grant_words;
        f1_masks <= grant_masks;
    end

    // decoders for the grant bits and the written words
    generate
        for (m = 0; m < 3; m = m + 1) begin : decode_block
            for (w = 0; w < 64; w = w + 1) begin : mask_block
                assign grant_masks[64*m+w] = grant_bits[6*m +: 6] == w;
            end
            for (w = 0; w < 128; w = w + 1) begin : row_block
                assign write_row[128*m+w] = d_words[7*m +: 7] == w;
            end
        end
    endgenerate

    // filter macros, index 3g+m, read at the second-stage edge
    generate
        for (g = 0; g < 2; g = g + 1) begin : generation_block
            for (m = 0; m < 3; m = m + 1) begin : macro_block
                wire [127:0] word_valid_row;
                wire [127:0] set_row;
                wire         clear_row;

                regfile_128x64 filter_macro (
                    .clk           (clk),
                    .read_enable   (f1_valid),
                    .read_address  (f1_words[7*m +: 7]),
                    .read_data     (read_data[64*(3*g+m) +: 64]),
                    .write_enable  (d_admit & (d_generation == g)),
                    .write_address (d_words[7*m +: 7]),
                    .write_data    (d_masks[64*m +: 64]),
                    .write_mask    (d_full_mask[m] ? 64'hFFFF_FFFF_FFFF_FFFF : d_masks[64*m +: 64])
                );

                // word valid bits, cleared when the generation becomes current
                assign word_valid_row = word_valid[128*(3*g+m) +: 128];
                assign set_row = write_row[128*m +: 128] & {128{d_admit & (d_generation == g)}};
                assign clear_row = swap & (generation != g);

                always @(posedge clk) begin
                    if (!reset_n || clear_row) begin
                        word_valid[128*(3*g+m) +: 128] <= 128'd0;
                    end else begin
                        word_valid[128*(3*g+m) +: 128] <= word_valid_row | set_row;
                    end
                end

                assign sampled_valid[3*g+m] = word_valid_row[f1_words[7*m +: 7]];

                // admissions that write this macro after the read
                assign next_near_match[3*g+m] = (f2_generation == g) & (f1_words[7*m +: 7] == f2_words[7*m +: 7]);
                assign next_far_match[3*g+m] = d_admit & (d_generation == g) & (f1_words[7*m +: 7] == d_words[7*m +: 7]);

                // bit select on the registered read data
                assign raw_bit[3*g+m] = f2_word_valid[3*g+m] & (|(read_data[64*(3*g+m) +: 64] & f2_masks[64*m +: 64]));
                assign filter_bit[3*g+m] = (d_admit & near_match[3*g+m]) ? near_bit[m] : (far_match[3*g+m] ? far_bit[m] : raw_bit[3*g+m]);
            end
        end
    endgenerate

    // second stage with roles and word valid bits as at the read
    always @(posedge clk) begin
        if (!reset_n) begin
            f2_valid <= 1'b0;
        end else begin
            f2_valid <= f1_valid;
        end
    end

    always @(posedge clk) begin
        f2_generation <= generation;
        f2_word_valid <= sampled_valid;
        near_match <= next_near_match;
        far_match <= next_far_match;
    end

    clock_gate f2_gate (
        .clk         (clk),
        .enable      (f1_valid),
        .test_enable (scan_enable),
        .gated_clk   (f2_clk)
    );

    // Store the second stage inverted
    // The kit's scan flops have only an inverted output, so alternating the
    // polarity of the record stages needs no inverter between them.
    always @(posedge f2_clk) begin
        f2_record_n <= ~f1_record;
        f2_words_n <= ~f1_words;
        f2_masks_n <= ~f1_masks;
    end

    // forwarded bits of the two admissions before
    generate
        for (m = 0; m < 3; m = m + 1) begin : forward_block
            wire near_current;
            wire far_current;
            wire valid_current;
            wire [63:0] read_current;

            assign near_bit[m] = |(d_corrected[64*m +: 64] & f2_masks[64*m +: 64]);
            assign far_bit[m] = |(d2_corrected[64*m +: 64] & f2_masks[64*m +: 64]);

            // corrected word of the current generation
            assign near_current = d_admit & (f2_generation ? near_match[3+m] : near_match[m]);
            assign far_current = f2_generation ? far_match[3+m] : far_match[m];
            assign valid_current = f2_generation ? f2_word_valid[3+m] : f2_word_valid[m];
            assign read_current = f2_generation ? read_data[64*(3+m) +: 64] : read_data[64*m +: 64];
            assign corrected[64*m +: 64] = f2_masks[64*m +: 64] | (near_current ? d_corrected[64*m +: 64] : (far_current ? d2_corrected[64*m +: 64] : (read_current & {64{valid_current}})));

            // a word still invalid at the write edge takes a full mask
            assign full_mask[m] = ~(valid_current | near_current | far_current);
        end
    endgenerate

    // admission decision
    assign seen = (&filter_bit[2:0]) | (&filter_bit[5:3]);
    assign room = room_below63 | (room_below64 & ~d_admit);
    assign admit = f2_valid & learn_enable & ~seen & room;

    always @(posedge clk) begin
        if (!reset_n) begin
            d_admit <= 1'b0;
            filtered <= 1'b0;
            dropped <= 1'b0;
        end else begin
            d_admit <= admit;
            filtered <= f2_valid & learn_enable & seen;
            dropped <= f2_valid & learn_enable & ~seen & ~room;
        end
    end

    always @(posedge clk) begin
        d_corrected <= corrected;
        d_full_mask <= full_mask;
        d2_corrected <= d_corrected;
    end

    clock_gate d_gate (
        .clk         (clk),
        .enable      (f2_valid),
        .test_enable (scan_enable),
        .gated_clk   (d_clk)
    );

    always @(posedge d_clk) begin
        d_record <= f2_record;
        d_words <= f2_words;
        d_masks <= f2_masks;
        d_generation <= f2_generation;
    end

    // generation interval, a write restarts it
    assign interval_clamped = (|interval_data[31:8]) ? interval_data : 32'd256;

    // flag the last count a cycle ahead, because the swap fans out to 384 valid bits
    assign swap = ~interval_write & count_at_one;

    always @(posedge clk) begin
        if (!reset_n) begin
            count_at_one <= 1'b0;
        end else begin
            count_at_one <= ~interval_write & ~swap & (interval_count == 32'd2);
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            interval_register <= 32'd65536;
            interval_count <= 32'd65536;
            generation <= 1'b0;
        end else if (interval_write) begin
            interval_register <= interval_clamped;
            interval_count <= interval_clamped;
        end else if (swap) begin
            interval_count <= interval_register;
            generation <= ~generation;
        end else begin
            interval_count <= interval_count - 32'd1;
        end
    end

    assign interval_value = interval_register;
    assign current_generation = generation;
    assign queue_write = d_admit;
    assign queue_record = d_record;
    assign learned_event = d_admit;
    assign filtered_event = filtered;
    assign dropped_event = dropped;

endmodule
