// Learn queue and three-beat drain

module table_learn_queue (
    input          clk,
    input          reset_n,

    input          write_enable,
    input  [319:0] write_record,
    output         room_below63,
    output         room_below64,
    output [6:0]   record_count,

    output         learn_valid,
    output [127:0] learn_data,
    input          learn_ready
);

    reg  [5:0]   tail;
    reg  [5:0]   head;
    reg  [1:0]   beat;
    reg  [6:0]   count;
    reg  [6:0]   count_up;
    reg  [6:0]   count_down;
    reg          below63;
    reg          below64;
    reg          read_valid;
    reg          out_valid;
    reg  [1:0]   out_beat;
    reg  [125:0] out_data;
    reg          skid_valid;
    reg  [1:0]   skid_beat;
    reg  [125:0] skid_data;
    reg  [125:0] beat_data;
    reg          release_ahead;
    reg          reset_local_n;

    wire [319:0] read_record;
    wire         load;
    wire         release_record;
    wire [5:0]   head_next;
    wire [5:0]   read_address;
    wire         readable;
    wire         has_record;
    wire         has_two_records;
    wire [1:0]   beat_next;
    wire         skid_valid_next;
    wire [6:0]   count_up_next;
    wire [6:0]   count_down_next;

    genvar k;

    // record k of the queue is word k of every macro
    generate
        for (k = 0; k < 5; k = k + 1) begin : macro_block
            regfile_64x64 queue_macro (
                .clk           (clk),
                .read_enable   (readable),
                .read_address  (read_address),
                .read_data     (read_record[64*k +: 64]),
                .write_enable  (write_enable),
                .write_address (tail),
                .write_data    (write_record[64*k +: 64]),
                .write_mask    (64'hFFFF_FFFF_FFFF_FFFF)
            );
        end
    endgenerate

    // drain the record at the head beat by beat
    // A skid register behind the output register takes a beat that learn_ready
    // refused, so learn_ready only reaches registers and never the macros.
    assign load = read_valid & ~skid_valid;
    assign release_record = load & (beat == 2'd2);
    assign head_next = head + 6'd1;

    // read the next record ahead so that the beats run back to back
    // The fill tests compare the pointers beside the macros, because the count
    // is placed near the filter and the status register.
    assign has_record = (tail != head) | ~below64;
    assign has_two_records = ((tail != head) & (tail != head_next)) | ~below64;
    assign read_address = release_record ? head_next : head;
    assign readable = release_record ? has_two_records : has_record;

    // register the release for the count
    // release_ahead is computed from the next state of the drain, so it equals release_record in every
    // cycle. The count sits near the filter and the drain near the macros, and the register lets the release
    // cross between them once instead of the count's low bits making the round trip.
    assign beat_next = load ? ((beat == 2'd2) ? 2'd0 : beat + 2'd1) : beat;
    assign skid_valid_next = (out_valid & ~learn_ready) ? (skid_valid | load) : 1'b0;

    // keep the count's neighbours ready
    // count_up and count_down hold count + 1 and count - 1, so the release, which arrives from the drain
    // across the strip, only selects among registers at the end of the count's path.
    assign count_up_next = count_up + 7'd1;
    assign count_down_next = count_down - 7'd1;

    always @* begin
        case (beat)
            2'd0: beat_data = read_record[125:0];
            2'd1: beat_data = read_record[251:126];
            default: beat_data = {58'd0, read_record[319:252]};
        endcase
    end

    // register the reset beside the drain
    // The synchronized reset crosses the whole top, so the queue takes it a cycle late from a register of its
    // own. No record can arrive in that cycle, because the partitions are still clearing their tables.
    (* keep *)
    always @(posedge clk) begin
        reset_local_n <= reset_n;
    end

    always @(posedge clk) begin
        if (!reset_local_n) begin
            tail <= 6'd0;
            head <= 6'd0;
            beat <= 2'd0;
            count <= 7'd0;
            count_up <= 7'd1;
            count_down <= 7'h7F;
            below63 <= 1'b1;
            below64 <= 1'b1;
            read_valid <= 1'b0;
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            release_ahead <= 1'b0;
        end else begin
            read_valid <= readable;
            release_ahead <= readable & ~skid_valid_next & (beat_next == 2'd2);
            if (write_enable) begin
                tail <= tail + 6'd1;
            end
            if (release_record) begin
                head <= head_next;
            end
            if (load) begin
                beat <= beat_next;
            end
            skid_valid <= skid_valid_next;
            if (~out_valid | learn_ready) begin
                out_valid <= skid_valid | load;
            end
            count <= release_ahead ? (write_enable ? count : count_down) : (write_enable ? count_up : count);
            count_up <= release_ahead ? (write_enable ? count_up : count) : (write_enable ? count_up_next : count_up);
            count_down <= release_ahead ? (write_enable ? count_down : count_down_next) : (write_enable ? count : count_down);
            below63 <= release_ahead ? (write_enable ? (count < 7'd63) : (count < 7'd64)) : (write_enable ? (count < 7'd62) : (count < 7'd63));
            below64 <= release_ahead ? (write_enable ? (count < 7'd64) : 1'b1) : (write_enable ? (count < 7'd63) : (count < 7'd64));
        end
    end

    always @(posedge clk) begin
        if (load & out_valid & ~learn_ready) begin
            skid_beat <= beat;
            skid_data <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (~out_valid | learn_ready) begin
            out_beat <= skid_valid ? skid_beat : beat;
            out_data <= skid_valid ? skid_data : beat_data;
        end
    end

    // the top gates this with the reset beside its pin
    assign learn_valid = out_valid;
    assign learn_data = {out_beat, out_data};
    assign room_below63 = below63;
    assign room_below64 = below64;
    assign record_count = count;

endmodule
