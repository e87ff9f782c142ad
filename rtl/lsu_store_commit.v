module lsu_store_commit (
    input              gated_clk,
    input              reset,

    input              group_valid,
    input      [1:0]   group_count,
    input      [43:3]  group_pa,
    input      [7:0]   group_mask,
    input      [63:0]  group_data,
    output             group_take,
    output             release_valid,
    output     [1:0]   release_count,

    input      [1:0]   pipe_tag_busy,
    input              miss_tag_busy,
    input              miss_array_busy,
    input              evict_busy,
    output             tag_read_valid,
    output             tag_read_copy,
    output     [5:0]   tag_read_set,
    input      [511:0] tag_rdata,

    output     [5:0]   state_set,
    input      [7:0]   state_valid,
    input              reserve_valid,
    input      [5:0]   reserve_set,
    input      [2:0]   reserve_way,
    input              install_valid,
    input      [5:0]   install_set,
    output             write_valid,
    output     [5:0]   write_set,
    output     [2:0]   write_way,

    output             array_valid,
    output             array_write,
    output             array_half,
    output     [2:0]   array_way,
    output     [7:0]   array_row,
    output     [63:0]  array_wdata,
    input      [63:0]  array_rdata,

    output             miss_need,
    output     [43:6]  miss_line,
    input              miss_accept,
    input      [1:0]   miss_id,
    input              wake_valid,
    input      [1:0]   wake_id,
    input              wake_error,

    input      [5:0]   committable,
    output             hold_request,

    output reg [1:0]   event_commits,
    output reg         error_valid,
    output reg [43:6]  error_line,
    output             activity
);

// pipe 1 is held for a cycle when this many stores are committable, or when commit has waited this long for a tag copy
localparam HOLD_COMMITTABLE = 6'd4;
localparam HOLD_WAIT = 4'd8;

// groups taken from the store queue, kept until written
reg [1:0]   buffer_count_field [0:3];
reg [43:3]  buffer_pa [0:3];
reg [7:0]   buffer_mask [0:3];
reg [63:0]  buffer_data [0:3];
reg [1:0]   head;
reg [2:0]   count;
reg [2:0]   issued;

reg         waiting;
reg [1:0]   wait_id;

reg         c1_valid;
reg [1:0]   c1_slot;
reg         c1_copy;
reg         c1_installed;
reg         c2_valid;
reg [1:0]   c2_slot;
reg [43:3]  c2_pa;
reg [7:0]   c2_mask;
reg         c2_hit;
reg         c2_taken;
reg         c2_evicting;
reg         c2_installed;
reg [2:0]   c2_way;
reg         c3_valid;
reg [11:3]  c3_pa;
reg [7:0]   c3_mask;
reg [63:0]  c3_data;
reg [2:0]   c3_way;
reg         c3_taken;

reg [3:0]   starved_cycles;
reg [1:0]   hold_gap;

// store queue intake
assign group_take = group_valid & (count < 3'd4);

wire [1:0] tail = head + count[1:0];

always @(posedge gated_clk)
    if (group_take) begin
        buffer_count_field[tail] <= group_count;
        buffer_pa[tail] <= group_pa;
        buffer_mask[tail] <= group_mask;
        buffer_data[tail] <= group_data;
    end

wire [43:6] head_line = buffer_pa[head][43:6];
wire [1:0]  head_count = buffer_count_field[head];

wire [43:6] c1_line = buffer_pa[c1_slot][43:6];
// C2 and C3 keep their own copies of the address, mask and merge data, so the cache write and the miss
// request do not wait for a select of the group buffer
wire [63:0] c2_data = buffer_data[c2_slot];

// a hit way stays valid until a reservation takes it, so the write-cycle check only follows reservations
wire [2:0] c1_way;
wire c1_taken = reserve_valid & reserve_set == c1_line[11:6] & reserve_way == c1_way;
wire c2_taken_now = reserve_valid & reserve_set == c2_pa[11:6] & reserve_way == c2_way;

// A miss seen in C1 is stale once a fill of the set has written its tag, and the entry stops matching a cycle
// later. A group that reaches C2 after such an install retries instead of allocating the line a second time.
wire c1_installed_now = install_valid & install_set == c1_line[11:6];
wire c2_installed_now = install_valid & install_set == c2_pa[11:6];

// C3 merge write of a partial doubleword, always the oldest group
wire c3_write = c3_valid & ~c3_taken;
wire c3_retry = c3_valid & c3_taken;

reg [63:0] merged;
integer byte_index;

always @(*)
    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
        merged[8 * byte_index +: 8] = c3_mask[byte_index] ? c3_data[8 * byte_index +: 8] : array_rdata[8 * byte_index +: 8];

// C2 write, merge read or miss, after a merge write and after any fill beat or eviction read of this cycle
wire c2_stall = c2_valid & (c3_valid | miss_array_busy);
wire c2_act = c2_valid & ~c3_valid & ~miss_array_busy;
wire c2_full = c2_mask == 8'hff;
wire c2_go = c2_act & ~c2_evicting;
wire c2_miss = c2_go & ~c2_hit & ~c2_installed;
wire c2_write = c2_go & c2_hit & c2_full & ~c2_taken;
wire c2_retry = c2_act & (c2_evicting | (c2_hit & c2_full & c2_taken) | (~c2_hit & c2_installed));
wire c2_read = c2_go & c2_hit & ~c2_full;

wire [5:0] check_set = c3_valid ? c3_pa[11:6] : c2_pa[11:6];
wire [2:0] check_way = c3_valid ? c3_way : c2_way;

assign miss_need = c2_miss;
assign miss_line = c2_pa[43:6];

wire written = c3_write | c2_write;
wire dropped = waiting & wake_valid & (wake_id == wait_id) & wake_error;
wire pop = written | dropped;

assign release_valid = pop;
assign release_count = head_count;

assign write_valid = written;
assign write_set = check_set;
assign write_way = check_way;

assign array_valid = c3_valid | c2_go & c2_hit;
assign array_write = c3_write | c2_write;
assign array_half = c3_valid ? c3_pa[3] : c2_pa[3];
assign array_way = check_way;
assign array_row = c3_valid ? {c3_pa[11:6], c3_pa[5:4]} : {c2_pa[11:6], c2_pa[5:4]};
assign array_wdata = c3_valid ? merged : c2_data;

// restart points: everything from the oldest group, or everything behind a stalled C2
wire restart_head = c3_retry | c2_retry | c2_miss;
wire restart_behind = c2_stall & ~c3_retry;

always @(posedge gated_clk)
    if (reset) begin
        waiting <= 1'b0;
        wait_id <= 2'd0;
    end else if (waiting & wake_valid & (wake_id == wait_id))
        waiting <= 1'b0;
    else if (c2_miss & ~c3_retry & miss_accept) begin
        waiting <= 1'b1;
        wait_id <= miss_id;
    end

// C0 tag read on a copy whose load pipe leaves it free
wire [1:0] copy_free = ~pipe_tag_busy & {2{~miss_tag_busy}};
wire       buffered = issued < count;
wire       available = buffered | group_take;
wire       start = available & (|copy_free) & ~waiting & ~restart_head & ~restart_behind;
wire [1:0] start_slot = head + issued[1:0];

// With every buffered group issued, a group starts in the cycle it is taken, and its slot is the tail
// that it is written to. Starting only from the buffer would cost a cycle on the store-queue loop.
assign tag_read_valid = start;
assign tag_read_copy = copy_free[1];
assign tag_read_set = buffered ? buffer_pa[start_slot][11:6] : group_pa[11:6];

wire starved = ~waiting & (available | group_valid) & ~(|copy_free);

assign hold_request = starved & (committable >= HOLD_COMMITTABLE | starved_cycles >= HOLD_WAIT) & (hold_gap == 2'd0);

// one hold at a time, the freed slot reaches C0 three cycles later
always @(posedge gated_clk)
    if (reset) begin
        starved_cycles <= 4'd0;
        hold_gap <= 2'd0;
    end else begin
        if (start)
            starved_cycles <= 4'd0;
        else if (starved & starved_cycles != 4'd15)
            starved_cycles <= starved_cycles + 4'd1;
        if (hold_request)
            hold_gap <= 2'd3;
        else if (hold_gap != 2'd0)
            hold_gap <= hold_gap - 2'd1;
    end

// C1 tag compare
wire [255:0] c1_tags = c1_copy ? tag_rdata[511:256] : tag_rdata[255:0];
wire [7:0]   c1_match;

genvar way;

generate
    for (way = 0; way < 8; way = way + 1) begin : compare
        assign c1_match[way] = (c1_tags[32 * way +: 32] == c1_line[43:12]) & state_valid[way];
    end
endgenerate

assign state_set = c1_line[11:6];

assign c1_way[2] = |c1_match[7:4];
assign c1_way[1] = |{c1_match[7:6], c1_match[3:2]};
assign c1_way[0] = |{c1_match[7], c1_match[5], c1_match[3], c1_match[1]};

// stage registers
wire squash_young = restart_head | restart_behind;

always @(posedge gated_clk)
    if (reset) begin
        c1_valid <= 1'b0;
        c2_valid <= 1'b0;
        c3_valid <= 1'b0;
    end else begin
        c1_valid <= start;
        c2_valid <= c2_stall & ~c3_retry | c1_valid & ~squash_young;
        c3_valid <= c2_read & ~c3_retry;
    end

always @(posedge gated_clk) begin
    if (start) begin
        c1_slot <= start_slot;
        c1_copy <= copy_free[1];
        c1_installed <= install_valid & install_set == tag_read_set;
    end
    if (c1_valid & ~c2_stall) begin
        c2_slot <= c1_slot;
        c2_pa <= buffer_pa[c1_slot];
        c2_mask <= buffer_mask[c1_slot];
        c2_hit <= |c1_match;
        c2_way <= c1_way;
        c2_taken <= c1_taken;
        c2_evicting <= evict_busy;
        c2_installed <= c1_installed | c1_installed_now;
    end else if (c2_stall) begin
        c2_taken <= c2_taken | c2_taken_now;
        c2_installed <= c2_installed | c2_installed_now;
    end
    if (c2_read) begin
        c3_pa <= c2_pa[11:3];
        c3_mask <= c2_mask;
        c3_data <= c2_data;
        c3_way <= c2_way;
        c3_taken <= c2_taken | c2_taken_now;
    end
end

// buffer pointers

always @(posedge gated_clk)
    if (reset) begin
        head <= 2'd0;
        count <= 3'd0;
        issued <= 3'd0;
    end else begin
        head <= head + {1'b0, pop};
        count <= count + {2'd0, group_take} - {2'd0, pop};
        if (restart_head)
            issued <= 3'd0;
        else if (restart_behind)
            issued <= 3'd1;
        // a dropped group has waited with nothing issued, so only a write gives back an issued slot
        else
            issued <= issued + {2'd0, start} - {2'd0, written};
    end

// events and the error record
always @(posedge gated_clk)
    if (reset) begin
        event_commits <= 2'd0;
        error_valid <= 1'b0;
    end else begin
        event_commits <= written ? head_count : 2'd0;
        error_valid <= dropped;
    end

always @(posedge gated_clk)
    if (dropped)
        error_line <= head_line;

assign activity = (committable != 6'd0) | (count != 3'd0) | waiting | c1_valid | c2_valid | c3_valid;

endmodule
