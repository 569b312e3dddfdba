// Slot choice, update intake and input register

module lookup_intake #(
  parameter WAYS = 4
) (
  input              clk,
  input              rst_n,
  input              scan_enable,

  input              lookup_valid,
  input      [295:0] lookup_key,
  input      [9:0]   lookup_vip,
  input      [11:0]  lookup_tag,
  output             lookup_ready,
  input              lookup_enable,

  input              update_valid,
  input      [1:0]   update_opcode,
  input      [39:0]  update_fields,
  output reg         update_credit,
  input              update_version_valid,
  input      [7:0]   update_version_address,
  input      [63:0]  update_version_data,

  input              clear_done,
  input              clear_done_next,
  input              flush_request,
  input              flush_next,
  input              buffer_busy,
  input              buffer_busy_next,
  input      [11:0]  owner_bucket,
  output             update_accept,
  output     [11:0]  head_bucket,

  output     [295:0] key_l0,
  output     [295:148] key_copy_l0,
  output     [9:0]   vip_l0,
  output     [11:0]  tag_l0,
  output reg         lookup_l0,
  output reg         update_l0,
  output reg         version_l0,
  output     [7:0]   version_address,
  output     [63:0]  version_data,

  output reg         stat_malformed
);

  // Intake entry: malformed, insert, way, bucket, entry, version, digest
  localparam ENTRY = 42;
  localparam [2:0] LAST_WAY = WAYS[2:0] - 3'd1;

  wire [2:0] way = update_fields[39:37];
  wire       malformed = (update_opcode == 2'd0) | (update_opcode == 2'd3) | (way > LAST_WAY);
  wire [ENTRY-1:0] arriving = {malformed, update_opcode == 2'd1, update_fields};

  reg  [1:0] write_pointer;
  reg  [1:0] read_pointer;
  reg  [2:0] count;
  wire [ENTRY-1:0] entry [0:3];

  // Store arriving updates
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : slot
      lookup_stage #(.WIDTH(ENTRY)) store (
        .clk         (clk),
        .test_enable (scan_enable),
        .enable      (update_valid & (write_pointer == i)),
        .d           (arriving),
        .q           (entry[i])
      );
    end
  endgenerate

  wire [40:0] head = entry[read_pointer][40:0];
  wire head_valid    = (count != 3'd0);
  wire head_insert   = head[40];
  assign head_bucket = head[39:28];

  // Hold a pending version write. The macro is written from these registers
  // one cycle after the slot, so a second write must not follow within two
  // cycles. Writes come from APB accesses, which are far apart.
  reg version_pending;

  lookup_stage #(.WIDTH(72)) version_store (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (update_version_valid),
    .d           ({update_version_address, update_version_data}),
    .q           ({version_address, version_data})
  );

  // Choose the slot: flush, version write, update, lookup. An update of
  // another bucket waits until no update is in flight or buffered, because the
  // buffer holds one bucket.
  reg head_malformed;
  reg head_same;
  reg ready_q;

  wire version_now = clear_done & version_pending & ~flush_request;
  assign update_accept = clear_done & head_valid & ~head_malformed & ~flush_request & ~version_pending &
                         (~buffer_busy | head_same);

  // The top gates this with its synchronized reset, so it drops at once there.
  assign lookup_ready = ready_q;
  wire lookup_accept = lookup_valid & ready_q;

  wire pop = head_valid & (head_malformed | update_accept);

  // Look ahead to the next head and owner
  wire [1:0] next_read_pointer = read_pointer + {1'b0, pop};
  wire [2:0] next_count = count + {2'd0, update_valid} - {2'd0, pop};
  wire        arrives_at_head = (count == {2'd0, pop});
  wire        next_malformed = arrives_at_head ? malformed : entry[next_read_pointer][41];
  wire [11:0] next_bucket = arrives_at_head ? update_fields[39:28] : entry[next_read_pointer][39:28];
  wire [11:0] next_owner = update_accept ? head_bucket : owner_bucket;
  wire        next_same = (next_bucket == next_owner);
  wire        next_pending = update_version_valid | (version_pending & ~version_now);

  always @(posedge clk) begin
    head_malformed <= next_malformed;
    head_same <= next_same;
  end

  // Decide a cycle ahead that no other slot is taken, so lookup_ready comes
  // from a flop. This must agree with the slot choice above in every cycle.
  wire next_update = clear_done_next & (next_count != 3'd0) & ~next_malformed & ~flush_next & ~next_pending &
                     (~buffer_busy_next | next_same);
  wire next_ready = clear_done_next & lookup_enable & ~flush_next & ~next_pending & ~next_update;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      version_pending <= 1'b0;
      ready_q <= 1'b0;
      lookup_l0 <= 1'b0;
      update_l0 <= 1'b0;
      version_l0 <= 1'b0;
      update_credit <= 1'b0;
      stat_malformed <= 1'b0;
    end else begin
      if (update_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= next_read_pointer;
      count <= next_count;
      version_pending <= next_pending;
      ready_q <= next_ready;
      lookup_l0 <= lookup_accept;
      update_l0 <= update_accept;
      version_l0 <= version_now;
      update_credit <= pop;
      stat_malformed <= pop & head_malformed;
    end
  end

  // Register the input, with the update's entry in the low key bits
  wire [28:0] low_key = update_accept ? {head_insert, head[27:0]} : lookup_key[28:0];

  lookup_stage #(.WIDTH(296 + 10 + 12)) input_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_accept | update_accept),
    .d           ({lookup_key[295:29], low_key, lookup_vip, lookup_tag}),
    .q           ({key_l0, vip_l0, tag_l0})
  );

  // Copy the upper key half for the CRC-32C tree
  lookup_stage #(.WIDTH(148)) input_copy (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_accept),
    .d           (lookup_key[295:148]),
    .q           (key_copy_l0)
  );

endmodule
