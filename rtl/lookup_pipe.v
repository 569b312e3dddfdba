// Lookup partition of one pipe

module lookup_pipe #(
  parameter WAYS = 4
) (
  input          clk,
  input          rst_n,
  input          scan_enable,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,

  input          lookup_valid,
  input  [295:0] lookup_key,
  input  [9:0]   lookup_vip,
  input  [11:0]  lookup_tag,
  output         lookup_ready,
  input          lookup_enable,

  output reg     result_valid,
  output [11:0]  result_tag,
  output reg     result_hit,
  output [5:0]   result_version,

  output reg     candidate_valid,
  output [295:0] candidate_key,
  output [9:0]   candidate_vip,
  output [5:0]   candidate_version,
  output [5:0]   candidate_hint,
  output [12:0]  candidate_position0,
  output [12:0]  candidate_position1,
  output [12:0]  candidate_position2,

  input          update_valid,
  input  [63:0]  update_data,
  output         update_credit,
  input          update_version_valid,
  input  [7:0]   update_version_address,
  input  [63:0]  update_version_data,

  output         stat_lookup,
  output         stat_hit,
  output         stat_update,
  output         stat_malformed,
  output         stat_clear_done
);

  // Chains are stitched after synthesis
  assign scan_out = 8'h00;

  // Slot kinds along the pipeline
  wire lookup_l0;
  wire update_l0;
  wire version_l0;
  reg  lookup_l1;
  reg  lookup_l2;
  reg  lookup_l3;
  reg  lookup_ram;
  reg  lookup_l4;
  reg  lookup_l5;
  reg  lookup_l6;
  reg  lookup_l7;
  reg  update_l1;
  reg  update_l2;
  reg  update_l3;
  reg  update_ram;
  wire hit_l6;
  reg  hit_l7;

  // Event pulses come from the slot and result registers
  assign stat_lookup = lookup_l0;
  assign stat_update = update_l0;
  assign stat_hit = result_hit;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_l1 <= 1'b0;
      lookup_l2 <= 1'b0;
      lookup_l3 <= 1'b0;
      lookup_ram <= 1'b0;
      lookup_l4 <= 1'b0;
      lookup_l5 <= 1'b0;
      lookup_l6 <= 1'b0;
      lookup_l7 <= 1'b0;
      result_valid <= 1'b0;
      update_l1 <= 1'b0;
      update_l2 <= 1'b0;
      update_l3 <= 1'b0;
      update_ram <= 1'b0;
      hit_l7 <= 1'b0;
      result_hit <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      lookup_l1 <= lookup_l0;
      lookup_l2 <= lookup_l1;
      lookup_l3 <= lookup_l2;
      lookup_ram <= lookup_l3;
      lookup_l4 <= lookup_ram;
      lookup_l5 <= lookup_l4;
      lookup_l6 <= lookup_l5;
      lookup_l7 <= lookup_l6;
      result_valid <= lookup_l7;
      update_l1 <= update_l0;
      update_l2 <= update_l1;
      update_l3 <= update_l2;
      update_ram <= update_l3;
      hit_l7 <= hit_l6;
      result_hit <= hit_l7;
      candidate_valid <= lookup_l7 & ~hit_l7;
    end
  end

  // Clear
  wire [7:0] clear_address;
  wire       clearing;
  wire       clear_done_next;

  lookup_clear clear (
    .clk             (clk),
    .rst_n           (rst_n),
    .address         (clear_address),
    .clearing        (clearing),
    .clear_done      (stat_clear_done),
    .clear_done_next (clear_done_next)
  );

  // Intake and input register
  wire         flush_request;
  wire         flush_next;
  wire         buffer_full;
  wire [11:0]  owner_bucket;
  wire         update_accept;
  wire [11:0]  head_bucket;
  wire [295:0] key_l0;
  wire [295:148] key_copy_l0;
  wire [9:0]   vip_l0;
  wire [11:0]  tag_l0;
  wire [7:0]   version_address;
  wire [63:0]  version_data;

  // Note for the next cycle whether an update is in flight or buffered
  wire buffer_drain;
  reg  buffer_busy;

  wire buffer_busy_next = update_accept | update_l0 | update_l1 | update_l2 | update_l3 | update_ram |
                          (buffer_full & ~buffer_drain);

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 1'b0;
    end else begin
      buffer_busy <= buffer_busy_next;
    end
  end

  lookup_intake #(.WAYS(WAYS)) intake (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_enable            (scan_enable),
    .lookup_valid           (lookup_valid),
    .lookup_key             (lookup_key),
    .lookup_vip             (lookup_vip),
    .lookup_tag             (lookup_tag),
    .lookup_ready           (lookup_ready),
    .lookup_enable          (lookup_enable),
    .update_valid           (update_valid),
    .update_opcode          (update_data[43:42]),
    .update_fields          (update_data[39:0]),
    .update_credit          (update_credit),
    .update_version_valid   (update_version_valid),
    .update_version_address (update_version_address),
    .update_version_data    (update_version_data),
    .clear_done             (stat_clear_done),
    .clear_done_next        (clear_done_next),
    .flush_request          (flush_request),
    .flush_next             (flush_next),
    .buffer_busy            (buffer_busy),
    .buffer_busy_next       (buffer_busy_next),
    .owner_bucket           (owner_bucket),
    .update_accept          (update_accept),
    .head_bucket            (head_bucket),
    .key_l0                 (key_l0),
    .key_copy_l0            (key_copy_l0),
    .vip_l0                 (vip_l0),
    .tag_l0                 (tag_l0),
    .lookup_l0              (lookup_l0),
    .update_l0              (update_l0),
    .version_l0             (version_l0),
    .version_address        (version_address),
    .version_data           (version_data),
    .stat_malformed         (stat_malformed)
  );

  // L1: key, second copy of its lower half for the CRC-32C tree
  wire [295:0] key_l1;
  wire [147:0] key_copy_l1;
  wire [9:0]   vip_l1;
  wire [11:0]  tag_l1;

  lookup_stage #(.WIDTH(318), .INVERT(1)) stage_l1 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l0 | update_l0),
    .d           ({key_l0, vip_l0, tag_l0}),
    .q           ({key_l1, vip_l1, tag_l1})
  );

  lookup_stage #(.WIDTH(148), .INVERT(1)) stage_l1_copy (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l0),
    .d           (key_l0[147:0]),
    .q           (key_copy_l1)
  );

  // Hash
  wire [31:0] c_l2;
  wire [30:0] d_l2;

  lookup_hash hash (
    .clk         (clk),
    .scan_enable (scan_enable),
    .lookup_l0   (lookup_l0),
    .lookup_l1   (lookup_l1),
    .key_l0      (key_l0[295:148]),
    .key_copy_l0 (key_copy_l0),
    .key_l1      (key_l1[147:0]),
    .key_copy_l1 (key_copy_l1),
    .c_l2        (c_l2),
    .d_l2        (d_l2)
  );

  // Version table
  wire [5:0] current_l2;
  wire [5:0] previous_l2;

  lookup_version version (
    .clk             (clk),
    .scan_enable     (scan_enable),
    .clearing        (clearing),
    .clear_address   (clear_address),
    .lookup_l0       (lookup_l0),
    .version_l0      (version_l0),
    .vip_l0          (vip_l0[9:2]),
    .version_address (version_address),
    .version_data    (version_data),
    .lookup_l1       (lookup_l1),
    .vip_l1          (vip_l1[1:0]),
    .current_l2      (current_l2),
    .previous_l2     (previous_l2)
  );

  // L2
  wire [295:0] key_l2;
  wire [9:0]   vip_l2;
  wire [11:0]  tag_l2;

  lookup_stage #(.WIDTH(318)) stage_l2 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l1 | update_l1),
    .d           ({key_l1, vip_l1, tag_l1}),
    .q           ({key_l2, vip_l2, tag_l2})
  );

  // L3 and the RAM stage carry the hash fields: c, digest and position bits of d
  localparam CARRY = 296 + 10 + 12 + 32 + 27 + 12;

  wire [295:0] key_l3;
  wire [9:0]   vip_l3;
  wire [11:0]  tag_l3;
  wire [31:0]  c_l3;
  wire [30:4]  d_l3;
  wire [5:0]   current_l3;
  wire [5:0]   previous_l3;

  lookup_stage #(.WIDTH(CARRY), .INVERT(1)) stage_l3 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l2 | update_l2),
    .d           ({key_l2, vip_l2, tag_l2, c_l2, d_l2[30:4], current_l2, previous_l2}),
    .q           ({key_l3, vip_l3, tag_l3, c_l3, d_l3, current_l3, previous_l3})
  );

  wire [295:0] key_ram;
  wire [9:0]   vip_ram;
  wire [11:0]  tag_ram;
  wire [31:0]  c_ram;
  wire [30:4]  d_ram;
  wire [5:0]   current_ram;
  wire [5:0]   previous_ram;

  lookup_stage #(.WIDTH(CARRY)) stage_ram (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l3 | update_l3),
    .d           ({key_l3, vip_l3, tag_l3, c_l3, d_l3, current_l3, previous_l3}),
    .q           ({key_ram, vip_ram, tag_ram, c_ram, d_ram, current_ram, previous_ram})
  );

  // Write buffer
  wire [WAYS-1:0]     owner_way;
  wire [107:0]        buffer_word;
  wire [2*WAYS-1:0]   write_bank;
  wire [2*WAYS-1:0]   bank_busy;
  wire [WAYS*108-1:0] read_words;
  wire [WAYS*108-1:0] data_l4;

  lookup_write_buffer #(.WAYS(WAYS)) write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .clearing      (clearing),
    .update_accept (update_accept),
    .head_bucket   (head_bucket),
    .update_ram    (update_ram),
    .entry_ram     (key_ram[28:0]),
    .read_words    (read_words),
    .bank_busy     (bank_busy),
    .owner_bucket  (owner_bucket),
    .owner_way     (owner_way),
    .buffer_word   (buffer_word),
    .buffer_full   (buffer_full),
    .drain         (buffer_drain),
    .write_bank    (write_bank),
    .flush_request (flush_request),
    .flush_next    (flush_next)
  );

  wire [7:0] write_address = clearing ? clear_address : owner_bucket[7:0];

  // Ways
  genvar w;
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : way
      wire [8:0] index_l2;

      case (w)
        0: begin : field
          assign index_l2 = c_l2[8:0];
        end
        1: begin : field
          assign index_l2 = c_l2[17:9];
        end
        2: begin : field
          assign index_l2 = c_l2[26:18];
        end
        3: begin : field
          assign index_l2 = {c_l2[31:27], d_l2[3:0]};
        end
        default: begin : field
          assign index_l2 = c_l2[8:0] ^ c_l2[26:18];
        end
      endcase

      lookup_way bucket_way (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_enable   (scan_enable),
        .lookup_l2     (lookup_l2),
        .update_l2     (update_l2),
        .index_l2      (index_l2),
        .owner_way     (owner_way[w]),
        .owner_bucket  (owner_bucket[8:0]),
        .buffer_full   (buffer_full),
        .buffer_word   (buffer_word),
        .write_bank    (write_bank[2*w +: 2]),
        .write_address (write_address),
        .lookup_ram    (lookup_ram),
        .bank_busy     (bank_busy[2*w +: 2]),
        .read_word     (read_words[108*w +: 108]),
        .data_l4       (data_l4[108*w +: 108])
      );
    end
  endgenerate

  // L4
  wire [295:0] key_l4;
  wire [9:0]   vip_l4;
  wire [11:0]  tag_l4;
  wire [31:0]  c_l4;
  wire [30:4]  d_l4;
  wire [5:0]   current_l4;
  wire [5:0]   previous_l4;

  lookup_stage #(.WIDTH(CARRY), .INVERT(1)) stage_l4 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_ram),
    .d           ({key_ram, vip_ram, tag_ram, c_ram, d_ram, current_ram, previous_ram}),
    .q           ({key_l4, vip_l4, tag_l4, c_l4, d_l4, current_l4, previous_l4})
  );

  // L5: compare
  wire [WAYS*4-1:0] hit_l5;
  wire [WAYS*4-1:0] previous_vector_l5;
  wire [WAYS*4-1:0] dead_l5;
  wire [WAYS*4-1:0] free_l5;

  lookup_compare #(.WAYS(WAYS)) compare (
    .clk         (clk),
    .scan_enable (scan_enable),
    .lookup_l4   (lookup_l4),
    .data_l4     (data_l4),
    .digest_l4   (d_l4[23:4]),
    .current_l4  (current_l4),
    .previous_l4 (previous_l4),
    .hit_l5      (hit_l5),
    .previous_l5 (previous_vector_l5),
    .dead_l5     (dead_l5),
    .free_l5     (free_l5)
  );

  // Filter positions from here on
  localparam TRAIL = 296 + 10 + 12 + 39;

  wire [38:0] positions_l4 = {c_l4[31:26], d_l4[30:24], c_l4[25:13], c_l4[12:0]};

  wire [295:0] key_l5;
  wire [9:0]   vip_l5;
  wire [11:0]  tag_l5;
  wire [38:0]  positions_l5;
  wire [5:0]   current_l5;
  wire [5:0]   previous_l5;

  lookup_stage #(.WIDTH(TRAIL + 12)) stage_l5 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l4),
    .d           ({key_l4, vip_l4, tag_l4, positions_l4, current_l4, previous_l4}),
    .q           ({key_l5, vip_l5, tag_l5, positions_l5, current_l5, previous_l5})
  );

  // L6: select
  wire [5:0] version_l6;
  wire [5:0] hint_l6;

  lookup_select #(.WAYS(WAYS)) select (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .lookup_l5           (lookup_l5),
    .hit_l5              (hit_l5),
    .previous_l5         (previous_vector_l5),
    .dead_l5             (dead_l5),
    .free_l5             (free_l5),
    .current_l5          (current_l5),
    .previous_version_l5 (previous_l5),
    .hit_l6              (hit_l6),
    .version_l6          (version_l6),
    .hint_l6             (hint_l6)
  );

  wire [295:0] key_l6;
  wire [9:0]   vip_l6;
  wire [11:0]  tag_l6;
  wire [38:0]  positions_l6;

  lookup_stage #(.WIDTH(TRAIL), .INVERT(1)) stage_l6 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l5),
    .d           ({key_l5, vip_l5, tag_l5, positions_l5}),
    .q           ({key_l6, vip_l6, tag_l6, positions_l6})
  );

  // L7
  wire [295:0] key_l7;
  wire [9:0]   vip_l7;
  wire [11:0]  tag_l7;
  wire [38:0]  positions_l7;
  wire [5:0]   version_l7;
  wire [5:0]   hint_l7;

  lookup_stage #(.WIDTH(TRAIL + 12)) stage_l7 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l6),
    .d           ({key_l6, vip_l6, tag_l6, positions_l6, version_l6, hint_l6}),
    .q           ({key_l7, vip_l7, tag_l7, positions_l7, version_l7, hint_l7})
  );

  // L8: result at the south edge
  lookup_stage #(.WIDTH(18), .INVERT(1)) result_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l7),
    .d           ({tag_l7, version_l7}),
    .q           ({result_tag, result_version})
  );

  // L8: candidate at the north edge, loaded only for a miss
  lookup_stage #(.WIDTH(296 + 10 + 6 + 6 + 39), .INVERT(1)) candidate_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l7 & ~hit_l7),
    .d           ({key_l7, vip_l7, version_l7, hint_l7, positions_l7}),
    .q           ({candidate_key, candidate_vip, candidate_version, candidate_hint,
                   candidate_position2, candidate_position1, candidate_position0})
  );

endmodule
