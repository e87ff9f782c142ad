`timescale 1ns/1ps

module lsu_tb;

localparam int LQ_DEPTH = 24;
localparam int NEVER = 32'h7fff_ffff;

localparam logic [1:0] DONE = 2'b00;
localparam logic [1:0] REPLAY = 2'b01;
localparam logic [1:0] FAULT = 2'b10;

localparam logic [1:0] OKAY = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;

localparam logic [11:0] REG_CTRL = 12'h000;
localparam logic [11:0] REG_STATUS = 12'h004;
localparam logic [11:0] REG_ERR_LO = 12'h008;
localparam logic [11:0] REG_ERR_HI = 12'h00C;
localparam logic [11:0] REG_LOADS = 12'h010;
localparam logic [11:0] REG_COMMITS = 12'h014;
localparam logic [11:0] REG_FORWARDS = 12'h018;
localparam logic [11:0] REG_WAITS = 12'h01C;
localparam logic [11:0] REG_VIOLATIONS = 12'h020;
localparam logic [11:0] REG_MISSES = 12'h024;
localparam logic [11:0] REG_EVICTIONS = 12'h028;
localparam logic [11:0] REG_FILL_ERRORS = 12'h02C;

localparam int TAG_FREE = 0;
localparam int TAG_LIVE = 1;
localparam int TAG_DISCARDED = 2;
localparam int TAG_RETIRED = 3;

localparam int TLB_NONE = 0;
localparam int TLB_HIT = 1;
localparam int TLB_MISS = 2;
localparam int TLB_FAULT = 3;

localparam int STREAM_NONE = 0;
localparam int STREAM_DUAL = 1;
localparam int STREAM_LOAD_COMMIT = 2;
localparam int STREAM_NARROW = 3;
localparam int STREAM_RANDOM = 4;
localparam int STREAM_STORE_LOAD = 5;

// ports of the block
logic         clk = 1'b0;
logic         rst_n;
logic         scan_en;
logic [11:0]  scan_in;
logic [11:0]  scan_out;

logic         ld_valid [2];
logic         ld_ready [2];
logic [63:0]  ld_base [2];
logic [63:0]  ld_offset [2];
logic [63:0]  ld_pc [2];
logic [4:0]   ld_lq_idx [2];
logic [7:0]   ld_rob_tag [2];
logic [1:0]   ld_size [2];
logic         ld_signed [2];

logic         sta_valid;
logic         sta_ready;
logic [63:0]  sta_base;
logic [63:0]  sta_offset;
logic [63:0]  sta_pc;
logic [4:0]   sta_sq_idx;
logic [7:0]   sta_rob_tag;
logic [1:0]   sta_size;

logic         std_valid;
logic         std_ready;
logic [4:0]   std_sq_idx;
logic [63:0]  std_data;

logic [1:0]   alloc_valid;
logic [1:0]   alloc_store;
logic [1:0]   retire_loads;
logic [1:0]   retire_stores;
logic         recover_valid;
logic [5:0]   recover_lq_tail;
logic [5:0]   recover_sq_tail;
logic [5:0]   sq_free;

logic         wb_valid [2];
logic [7:0]   wb_rob_tag [2];
logic [63:0]  wb_data [2];
logic [1:0]   wb_status [2];
logic         wb_st_valid;
logic [7:0]   wb_st_rob_tag;
logic [1:0]   wb_st_status;
logic         flush_valid;
logic [7:0]   flush_rob_tag;
logic [4:0]   flush_lq_idx;

logic         tlb_req_valid [3];
logic [51:0]  tlb_req_vpn [3];
logic         tlb_rsp_hit [3];
logic         tlb_rsp_fault [3];
logic [31:0]  tlb_rsp_ppn [3];

logic         l2_req_valid;
logic         l2_req_write;
logic [43:6]  l2_req_addr;
logic [1:0]   l2_req_id;
logic [1:0]   l2_req_beat;
logic [127:0] l2_req_data;
logic         l2_req_credit;
logic         l2_rsp_valid;
logic [1:0]   l2_rsp_id;
logic [1:0]   l2_rsp_beat;
logic [127:0] l2_rsp_data;
logic         l2_rsp_error;
logic         l2_rsp_credit;

logic         axil_rst_n;
logic         axil_awvalid;
logic         axil_awready;
logic [11:0]  axil_awaddr;
logic         axil_wvalid;
logic         axil_wready;
logic [31:0]  axil_wdata;
logic [3:0]   axil_wstrb;
logic         axil_bvalid;
logic         axil_bready;
logic [1:0]   axil_bresp;
logic         axil_arvalid;
logic         axil_arready;
logic [11:0]  axil_araddr;
logic         axil_rvalid;
logic         axil_rready;
logic [31:0]  axil_rdata;
logic [1:0]   axil_rresp;
logic         axil_phase;

lsu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .iss_ld0_valid       (ld_valid[0]),
    .iss_ld0_ready       (ld_ready[0]),
    .iss_ld0_base        (ld_base[0]),
    .iss_ld0_offset      (ld_offset[0]),
    .iss_ld0_pc          (ld_pc[0]),
    .iss_ld0_lq_idx      (ld_lq_idx[0]),
    .iss_ld0_rob_tag     (ld_rob_tag[0]),
    .iss_ld0_size        (ld_size[0]),
    .iss_ld0_signed      (ld_signed[0]),
    .iss_ld1_valid       (ld_valid[1]),
    .iss_ld1_ready       (ld_ready[1]),
    .iss_ld1_base        (ld_base[1]),
    .iss_ld1_offset      (ld_offset[1]),
    .iss_ld1_pc          (ld_pc[1]),
    .iss_ld1_lq_idx      (ld_lq_idx[1]),
    .iss_ld1_rob_tag     (ld_rob_tag[1]),
    .iss_ld1_size        (ld_size[1]),
    .iss_ld1_signed      (ld_signed[1]),
    .iss_sta_valid       (sta_valid),
    .iss_sta_ready       (sta_ready),
    .iss_sta_base        (sta_base),
    .iss_sta_offset      (sta_offset),
    .iss_sta_pc          (sta_pc),
    .iss_sta_sq_idx      (sta_sq_idx),
    .iss_sta_rob_tag     (sta_rob_tag),
    .iss_sta_size        (sta_size),
    .iss_std_valid       (std_valid),
    .iss_std_ready       (std_ready),
    .iss_std_sq_idx      (std_sq_idx),
    .iss_std_data        (std_data),
    .rob_alloc_valid     (alloc_valid),
    .rob_alloc_store     (alloc_store),
    .rob_retire_loads    (retire_loads),
    .rob_retire_stores   (retire_stores),
    .rob_recover_valid   (recover_valid),
    .rob_recover_lq_tail (recover_lq_tail),
    .rob_recover_sq_tail (recover_sq_tail),
    .rob_sq_free         (sq_free),
    .wb_ld0_valid        (wb_valid[0]),
    .wb_ld0_rob_tag      (wb_rob_tag[0]),
    .wb_ld0_data         (wb_data[0]),
    .wb_ld0_status       (wb_status[0]),
    .wb_ld1_valid        (wb_valid[1]),
    .wb_ld1_rob_tag      (wb_rob_tag[1]),
    .wb_ld1_data         (wb_data[1]),
    .wb_ld1_status       (wb_status[1]),
    .wb_st_valid         (wb_st_valid),
    .wb_st_rob_tag       (wb_st_rob_tag),
    .wb_st_status        (wb_st_status),
    .flush_valid         (flush_valid),
    .flush_rob_tag       (flush_rob_tag),
    .flush_lq_idx        (flush_lq_idx),
    .dtlb_req0_valid     (tlb_req_valid[0]),
    .dtlb_req0_vpn       (tlb_req_vpn[0]),
    .dtlb_rsp0_hit       (tlb_rsp_hit[0]),
    .dtlb_rsp0_fault     (tlb_rsp_fault[0]),
    .dtlb_rsp0_ppn       (tlb_rsp_ppn[0]),
    .dtlb_req1_valid     (tlb_req_valid[1]),
    .dtlb_req1_vpn       (tlb_req_vpn[1]),
    .dtlb_rsp1_hit       (tlb_rsp_hit[1]),
    .dtlb_rsp1_fault     (tlb_rsp_fault[1]),
    .dtlb_rsp1_ppn       (tlb_rsp_ppn[1]),
    .dtlb_req2_valid     (tlb_req_valid[2]),
    .dtlb_req2_vpn       (tlb_req_vpn[2]),
    .dtlb_rsp2_hit       (tlb_rsp_hit[2]),
    .dtlb_rsp2_fault     (tlb_rsp_fault[2]),
    .dtlb_rsp2_ppn       (tlb_rsp_ppn[2]),
    .l2_req_valid        (l2_req_valid),
    .l2_req_write        (l2_req_write),
    .l2_req_addr         (l2_req_addr),
    .l2_req_id           (l2_req_id),
    .l2_req_beat         (l2_req_beat),
    .l2_req_data         (l2_req_data),
    .l2_req_credit       (l2_req_credit),
    .l2_rsp_valid        (l2_rsp_valid),
    .l2_rsp_id           (l2_rsp_id),
    .l2_rsp_beat         (l2_rsp_beat),
    .l2_rsp_data         (l2_rsp_data),
    .l2_rsp_error        (l2_rsp_error),
    .l2_rsp_credit       (l2_rsp_credit),
    .axil_rst_n          (axil_rst_n),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_phase          (axil_phase),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
);

lsu_reference reference ();

// clock from the period plusarg
real period_ns;
int  high_ps;
int  low_ps;

initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.111;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
        #(low_ps * 1ps) clk = 1'b1;
        #(high_ps * 1ps) clk = 1'b0;
    end
end

// values for the next cycle, applied together at the falling edge
logic         n_rst_n;
logic         n_ld_valid [2];
logic [63:0]  n_ld_base [2];
logic [63:0]  n_ld_offset [2];
logic [63:0]  n_ld_pc [2];
logic [4:0]   n_ld_lq_idx [2];
logic [7:0]   n_ld_rob_tag [2];
logic [1:0]   n_ld_size [2];
logic         n_ld_signed [2];
logic         n_sta_valid;
logic [63:0]  n_sta_base;
logic [63:0]  n_sta_offset;
logic [63:0]  n_sta_pc;
logic [4:0]   n_sta_sq_idx;
logic [7:0]   n_sta_rob_tag;
logic [1:0]   n_sta_size;
logic         n_std_valid;
logic [4:0]   n_std_sq_idx;
logic [63:0]  n_std_data;
logic [1:0]   n_alloc_valid;
logic [1:0]   n_alloc_store;
logic [1:0]   n_retire_loads;
logic [1:0]   n_retire_stores;
logic         n_recover_valid;
logic [5:0]   n_recover_lq_tail;
logic [5:0]   n_recover_sq_tail;
logic         n_tlb_hit [3];
logic         n_tlb_fault [3];
logic [31:0]  n_tlb_ppn [3];
logic         n_l2_req_credit;
logic         n_l2_rsp_valid;
logic [1:0]   n_l2_rsp_id;
logic [1:0]   n_l2_rsp_beat;
logic [127:0] n_l2_rsp_data;
logic         n_l2_rsp_error;
logic         n_axil_rst_n;
logic         n_awvalid;
logic [11:0]  n_awaddr;
logic         n_wvalid;
logic [31:0]  n_wdata;
logic [3:0]   n_wstrb;
logic         n_bready;
logic         n_arvalid;
logic [11:0]  n_araddr;
logic         n_rready;

function automatic void apply_inputs();
    rst_n = n_rst_n;
    for (int p = 0; p < 2; p++) begin
        ld_valid[p] = n_ld_valid[p];
        ld_base[p] = n_ld_base[p];
        ld_offset[p] = n_ld_offset[p];
        ld_pc[p] = n_ld_pc[p];
        ld_lq_idx[p] = n_ld_lq_idx[p];
        ld_rob_tag[p] = n_ld_rob_tag[p];
        ld_size[p] = n_ld_size[p];
        ld_signed[p] = n_ld_signed[p];
    end
    sta_valid = n_sta_valid;
    sta_base = n_sta_base;
    sta_offset = n_sta_offset;
    sta_pc = n_sta_pc;
    sta_sq_idx = n_sta_sq_idx;
    sta_rob_tag = n_sta_rob_tag;
    sta_size = n_sta_size;
    std_valid = n_std_valid;
    std_sq_idx = n_std_sq_idx;
    std_data = n_std_data;
    alloc_valid = n_alloc_valid;
    alloc_store = n_alloc_store;
    retire_loads = n_retire_loads;
    retire_stores = n_retire_stores;
    recover_valid = n_recover_valid;
    recover_lq_tail = n_recover_lq_tail;
    recover_sq_tail = n_recover_sq_tail;
    for (int l = 0; l < 3; l++) begin
        tlb_rsp_hit[l] = n_tlb_hit[l];
        tlb_rsp_fault[l] = n_tlb_fault[l];
        tlb_rsp_ppn[l] = n_tlb_ppn[l];
    end
    l2_req_credit = n_l2_req_credit;
    l2_rsp_valid = n_l2_rsp_valid;
    l2_rsp_id = n_l2_rsp_id;
    l2_rsp_beat = n_l2_rsp_beat;
    l2_rsp_data = n_l2_rsp_data;
    l2_rsp_error = n_l2_rsp_error;
    axil_rst_n = n_axil_rst_n;
    axil_awvalid = n_awvalid;
    axil_awaddr = n_awaddr;
    axil_wvalid = n_wvalid;
    axil_wdata = n_wdata;
    axil_wstrb = n_wstrb;
    axil_bready = n_bready;
    axil_arvalid = n_arvalid;
    axil_araddr = n_araddr;
    axil_rready = n_rready;
endfunction

// run control
string test_name;
int    seed;
int    cycle;
int    cycle_limit;
int    failures;
bit    junk_inputs;
bit    trace;

function automatic void fail(input string reason);
    if (failures == 0)
        $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $time);
    failures++;
    $finish;
endfunction

// program in order, with the bench ROB's state of each operation
typedef struct {
    bit          store;
    logic [63:0] va;
    logic [63:0] base;
    logic [63:0] offset;
    logic [43:0] pa;
    logic [1:0]  size;
    bit          sign;
    logic [63:0] pc;
    logic [63:0] data;
    logic [63:0] expect_value;
    bit          misaligned;
    bit          page_fault;
    bit          skip;
    int          port;
    int          issue_after;
    int          data_after;
    bit          hold_retire;
    bit          pair_retire;
    bit          pending;
    bit          early_retire;
    bit          strict_latency;
    bit          allocated;
    int          alloc_cycle;
    logic [5:0]  lq_before;
    logic [5:0]  sq_before;
    logic [7:0]  tag;
    bit          issued;
    int          issue_cycle;
    int          issue_port;
    int          tlb_result;
    bit          done;
    bit          faulted;
    bit          flagged;
    logic [63:0] value;
    int          done_cycle;
    int          accepts;
    bit          data_sent;
    int          data_cycle;
    int          retire_cycle;
    int          release_cycle;
    bit          wrong_path;
} op_t;

op_t prog[$];
op_t blank_op;
int  pending_from;
int  head;
int  next_alloc;
int  loads_live;
int  sq_credits;
int  registered_credits;
int  registered_flush;
int  sq_depth;
int  sq_depth_seen;
int  grant_cycle;
int  stores_waiting;
int  retire_fifo[$];
int  commit_order[$];
int  sq_held;
int  data_owed[$];
logic [5:0] lq_tail;
logic [5:0] sq_tail;
logic [7:0] next_tag;
int  tag_seq [256];
int  tag_state [256];
int  tag_discard [256];
int  port_op [4];
int  tlb_expect_seq [3][8];
int  tlb_expect_cycle [3][8];

// knobs of the bench ROB and scheduler
bit  alloc_enable;
int  alloc_width;
bit  retire_enable;
int  issue_percent [4];
bit  issue_oldest;
int  port_policy;
int  recover_percent;
int  withdraw_percent;
int  commit_bound;
int  forced_recover;
int  last_flush_seq;
int  last_flush_cycle;
bit  reset_release;

// directed recovery of squash_seq in squash_cycle, with a ghost issue of it in that cycle on squash_ghost_port
int  squash_seq;
int  squash_cycle;
int  squash_ghost_port;
bit  squash_alloc_gap;
int  ghost_seq;
int  ghost_port;
int  ghost_op [4];

// pages of the DTLB model
logic [51:0] page_vpn [32];
logic [31:0] page_ppn [32];
bit          page_fault [32];
int          page_miss_percent [32];
int          page_fill_error_percent [32];
int          page_count;
int          tlb_miss_next [logic [51:0]];

// L2 slice model
typedef struct {
    bit           write;
    logic [43:6]  line;
    logic [1:0]   id;
    logic [1:0]   beat;
    logic [127:0] data;
} l2_beat_t;

typedef struct {
    logic [1:0]   id;
    logic [43:6]  line;
    logic [127:0] beat_data [4];
    logic [3:0]   error;
    int           ready_cycle;
    int           next_beat;
    int           pause_after;
    int           last_beat_at;
} l2_read_t;

l2_beat_t l2_inbox[$];
l2_read_t l2_reads[$];
int   l2_lsu_credits;
int   l2_rsp_credits;
bit   l2_wb_open;
logic [43:6] l2_wb_line;
int   l2_wb_next;
logic [127:0] l2_wb_data [4];
bit   l2_id_busy [4];
int   l2_line_busy [logic [43:6]];
int   l2_latency_min;
int   l2_latency_max;
int   l2_credit_percent;
int   l2_credit_hold_until;
bit   l2_process_held;
int   l2_credits_owed;
logic [43:6] l2_wb_lines [$];
int   l2_rsp_percent;
bit   l2_interleave;
int   l2_error_next [logic [43:6]];
int   l2_latency_next [logic [43:6]];
int   l2_pause_next [logic [43:6]];
int   l2_last_beat_next [logic [43:6]];
int   l2_error_end [logic [43:6]];
int   l2_reads_seen;
int   l2_line_reads [logic [43:6]];
int   l2_read_at [logic [43:6]];
int   l2_writeback_at [logic [43:6]];
int   l2_writeback_end [logic [43:6]];
logic [1:0] l2_line_id [logic [43:6]];
int   l2_writebacks_seen;
bit   l2_dirty [logic [43:6]];

// AXI4-Lite master
typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          expect_resp;
    logic [31:0] expect_data;
    logic [31:0] mask;
    int          order;
    int          id;
} axi_txn_t;

axi_txn_t axi_writes[$];
axi_txn_t axi_reads[$];
int   axi_next_id;
bit   axi_result_done [int];
int   axi_result_resp [int];
logic [31:0] axi_result_data [int];
bit   axi_aw_sent;
bit   axi_w_sent;
int   axi_w_delay;
bit   axi_ar_sent;
bit   axi_prev_bvalid;
bit   axi_prev_bready;
logic [1:0] axi_prev_bresp;
bit   axi_prev_rvalid;
bit   axi_prev_rready;
logic [31:0] axi_prev_rdata;
int   axi_reset_cycles;
int   phase_running;
logic phase_before;
bit   axi_reset_request;
bit   axi_release_request;
int   axi_since_reset;
bit   axi_ready_seen [3];

// core reset bookkeeping
bit   core_in_reset;
int   walk_start;
int   first_ready [4];
bit   walk_checked;

// events for counters and figures
int   count_loads_done;
int   count_sq_free;
int   count_flushes;
int   count_fill_errors;
int   count_drops;
int   count_live_loads_done;
int   count_recoveries;
int   count_replays;
int   count_faults;
int   last_progress;
int   watched_head;
int   watched_since;

// expected DTLB requests, by lane and cycle

function automatic void tlb_expect(input int lane, input int at, input int seq);
    tlb_expect_seq[lane][at % 8] = seq;
    tlb_expect_cycle[lane][at % 8] = at;
endfunction

// address helpers

function automatic logic [63:0] page_va(input int page, input int offset);
    return {page_vpn[page], 12'(offset)};
endfunction

function automatic int page_of_vpn(input logic [51:0] vpn);
    for (int i = 0; i < page_count; i++)
        if (page_vpn[i] == vpn)
            return i;
    return -1;
endfunction

function automatic int page_of_ppn(input logic [31:0] ppn);
    for (int i = 0; i < page_count; i++)
        if (page_ppn[i] == ppn && !page_fault[i])
            return i;
    return -1;
endfunction

function automatic void map_pages();
    page_count = 16;
    for (int i = 0; i < page_count; i++) begin
        page_vpn[i] = {20'hFFF80, 32'h0001_0000 + 32'(i * 32'h111)};
        page_ppn[i] = 32'h9A00_0000 + 32'(i * 32'h0010_0101);
        page_fault[i] = 1'b0;
        page_miss_percent[i] = 0;
        page_fill_error_percent[i] = 0;
    end

    // page 14 is a synonym of page 0 and page 15 faults
    page_ppn[14] = page_ppn[0];
    page_fault[15] = 1'b1;
endfunction

// program generation

// operations are completed in program order by the engine, so test code stays small
function automatic int add_op(input bit store, input logic [63:0] va, input logic [1:0] size,
                              input bit sign, input logic [63:0] pc);
    int seq;
    prog.push_back(blank_op);
    seq = prog.size() - 1;
    prog[seq].store = store;
    prog[seq].va = va;
    prog[seq].size = size;
    prog[seq].sign = store ? 1'b0 : sign;
    prog[seq].pc = pc;
    return seq;
endfunction

function automatic void complete_pending();
    op_t op;
    int page;
    for (int seq = pending_from; seq < prog.size(); seq++) begin
        op = prog[seq];
        op.pending = 1'b0;
        op.tlb_result = TLB_NONE;
        op.misaligned = (op.va & ((64'd1 << op.size) - 1)) != 0;
        page = page_of_vpn(op.va[63:12]);
        op.page_fault = page < 0 || page_fault[page];
        op.pa = page < 0 ? 44'h0 : {page_ppn[page], op.va[11:0]};

        // split the address into base and offset, sometimes with carries across the whole word
        if ($urandom_range(3, 0) == 0) begin
            op.offset = 64'($urandom_range(4095, 0));
            op.base = op.va - op.offset;
        end else begin
            op.base = {$urandom, $urandom};
            op.offset = op.va - op.base;
        end

        // an operation on a wrong path never reaches program order
        if (op.store) begin
            op.data = reference.fresh_data(op.pa, op.size);
            if (!op.misaligned && !op.page_fault && !op.wrong_path)
                reference.store_apply(op.pa, op.size, op.data);
        end else if (!op.misaligned && !op.page_fault && !op.wrong_path) begin
            op.expect_value = reference.load_value(op.pa, op.size, op.sign);
        end
        prog[seq] = op;
    end
    pending_from = prog.size();
endfunction

function automatic int load(input int page, input int offset, input logic [1:0] size = 2'd3,
                            input bit sign = 1'b0, input logic [63:0] pc = 64'h0);
    logic [63:0] value_pc;
    value_pc = pc != 0 ? pc : 64'h0000_4000_0000_0000 | 64'({$urandom_range(4095, 0), 2'b00});
    return add_op(1'b0, page_va(page, offset), size, sign, value_pc);
endfunction

function automatic int store(input int page, input int offset, input logic [1:0] size = 2'd3,
                             input logic [63:0] pc = 64'h0);
    logic [63:0] value_pc;
    value_pc = pc != 0 ? pc : 64'h0000_4000_0001_0000 | 64'({$urandom_range(4095, 0), 2'b00});
    return add_op(1'b1, page_va(page, offset), size, 1'b0, value_pc);
endfunction

// streams that refill the program as the ROB allocates
int stream;
int stream_left;
int stream_count;
int stream_mode;
int stream_switch;
bit stream_strict;
int stream_pages [16];
int random_sets [8];
int random_set_count;
int random_page_count;
int random_store_percent;
int random_misalign_percent;

function automatic void generate_more();
    int s;
    int set;
    int dw;
    int page;
    logic [1:0] size;
    int offset;
    if (stream == STREAM_NONE || stream_left <= 0)
        return;
    stream_left--;
    stream_count++;

    case (stream)
        STREAM_DUAL: begin
            // even doublewords go to pipe 0 and odd ones to pipe 1, a pair each cycle
            set = (stream_count / 8) % 16;
            dw = ((stream_count / 2) % 4) * 2 + (stream_count % 2);
            s = load(stream_pages[0], set * 64 + dw * 8, 2'd3, 1'b0, 64'h0000_4000_0000_1000 + 64'((stream_count % 8) * 4));
            prog[s].strict_latency = stream_strict;
        end

        STREAM_LOAD_COMMIT: begin
            if (stream_count == stream_switch)
                stream_mode = 1;
            set = 16 + (stream_count / 6) % 16;
            case (stream_count % 6)
                0, 2, 4: begin
                    dw = ((stream_count / 2) % 4) * 2;
                    s = load(stream_pages[0], set * 64 + dw * 8, 2'd3, 1'b0, 64'h0000_4000_0000_2000 + 64'((stream_count % 6) * 4));
                    prog[s].strict_latency = stream_strict;
                    prog[s].port = 0;
                end
                1: begin
                    dw = ((stream_count / 6) % 4) * 2 + (stream_mode == 0 ? 1 : 0);
                    void'(store(stream_pages[1], set * 64 + dw * 8, 2'd3, 64'h0000_4000_0000_3000));
                end
                3: begin
                    dw = ((stream_count / 6 + 1) % 4) * 2 + (stream_mode == 0 ? 1 : 0);
                    s = store(stream_pages[1], set * 64 + dw * 8, 2'd2, 64'h0000_4000_0000_3004);
                    prog[s].pair_retire = 1'b1;
                end
                default: begin
                    dw = ((stream_count / 6 + 1) % 4) * 2 + (stream_mode == 0 ? 1 : 0);
                    void'(store(stream_pages[1], set * 64 + dw * 8 + 4, 2'd2, 64'h0000_4000_0000_3008));
                end
            endcase
        end

        STREAM_STORE_LOAD: begin
            // 8-byte stores to odd doublewords alternate with loads of even ones, and consecutive stores never merge
            set = 16 + ((stream_count - 1) / 2) % 16;
            dw = (((stream_count - 1) / 32) % 4) * 2;
            if (stream_count % 2 == 1) begin
                void'(store(stream_pages[1], set * 64 + dw * 8 + 8, 2'd3, 64'h0000_4000_0000_5000));
            end else begin
                s = load(stream_pages[0], set * 64 + dw * 8, 2'd3, 1'b0, 64'h0000_4000_0000_6000);
                prog[s].strict_latency = stream_strict;
                prog[s].port = 0;
            end
        end

        STREAM_NARROW: begin
            // one way and one half, never the same doubleword twice in a row
            dw = (stream_count % 4) * 2;
            size = stream_count % 2 ? 2'd2 : 2'd0;
            offset = 40 * 64 + dw * 8 + (size == 2'd2 ? 4 * (stream_count % 4 / 2) : (stream_count * 3) % 8);
            void'(store(stream_pages[0], offset, size, 64'h0000_4000_0000_4000));
        end

        STREAM_RANDOM: begin
            page = stream_pages[$urandom_range(random_page_count - 1, 0)];
            set = random_sets[$urandom_range(random_set_count - 1, 0)];
            size = 2'($urandom_range(3, 0));
            offset = set * 64 + $urandom_range(63, 0);

            // a third of the accesses go to two hot doublewords, so that loads and stores alias
            if ($urandom_range(2, 0) == 0) begin
                page = stream_pages[0];
                offset = set * 64 + 8 * $urandom_range(1, 0) + $urandom_range(7, 0);
            end
            if ($urandom_range(99, 0) >= random_misalign_percent)
                offset = offset & ~((1 << size) - 1);
            if ($urandom_range(99, 0) < random_store_percent && page_fill_error_percent[page] == 0) begin
                s = store(page, offset, size, 64'h0000_4000_0002_0000 + 64'({$urandom_range(15, 0), 2'b00}));
                if ($urandom_range(1, 0) == 0)
                    prog[s].issue_after = cycle + $urandom_range(30, 4);
                prog[s].data_after = cycle + $urandom_range(20, 0);
            end else begin
                void'(load(page, offset, size, 1'($urandom), 64'h0000_4000_0003_0000 + 64'({$urandom_range(63, 0), 2'b00})));
            end
        end

        default: ;
    endcase
endfunction

// bench ROB

function automatic void reset_rob();
    watched_head = -1;
    prog.delete();
    pending_from = 0;
    head = 0;
    next_alloc = 0;
    loads_live = 0;
    sq_credits = 0;
    registered_credits = 0;
    registered_flush = NEVER;
    sq_depth = 0;
    stores_waiting = 0;
    retire_fifo.delete();
    commit_order.delete();
    sq_held = 0;
    data_owed.delete();
    lq_tail = 6'd0;
    sq_tail = 6'd0;
    for (int t = 0; t < 256; t++) begin
        if (tag_state[t] == TAG_LIVE) begin
            tag_state[t] = TAG_DISCARDED;
            tag_discard[t] = cycle;
        end
    end
    for (int p = 0; p < 4; p++) begin
        port_op[p] = -1;
        ghost_op[p] = -1;
    end
    squash_seq = -1;
    ghost_seq = -1;
    for (int l = 0; l < 3; l++)
        for (int k = 0; k < 8; k++) begin
            tlb_expect_seq[l][k] = -1;
            tlb_expect_cycle[l][k] = -100;
        end
endfunction

function automatic logic [5:0] advance(input logic [5:0] position, input int depth);
    if (int'(position[4:0]) == depth - 1)
        return {~position[5], 5'd0};
    return position + 6'd1;
endfunction

function automatic void discard(input int seq, input int at);
    op_t op;
    op = prog[seq];
    if (!op.allocated)
        return;
    tag_state[op.tag] = TAG_DISCARDED;
    tag_discard[op.tag] = at;
    if (op.store) begin
        sq_credits++;
        sq_held--;
    end else begin
        loads_live--;
    end
    prog[seq].allocated = 1'b0;
    prog[seq].skip |= op.wrong_path;
    prog[seq].issued = 1'b0;
    prog[seq].done = 1'b0;
    prog[seq].faulted = 1'b0;
    prog[seq].flagged = 1'b0;
    prog[seq].data_sent = 1'b0;
    prog[seq].tlb_result = TLB_NONE;
endfunction

// recovery in the next cycle from operation seq, or keeping all when seq is next_alloc
function automatic void recover_from(input int seq);
    logic [5:0] lq_new;
    logic [5:0] sq_new;
    int first;
    first = seq;
    while (first < next_alloc && !prog[first].allocated)
        first++;
    // the ROB hands out the discarded tags again, as a ROB indexed by its tags does
    if (first < next_alloc) begin
        lq_new = prog[first].lq_before;
        sq_new = prog[first].sq_before;
        next_tag = prog[first].tag;
    end else begin
        lq_new = lq_tail;
        sq_new = sq_tail;
    end
    for (int i = seq; i < next_alloc; i++)
        discard(i, cycle + 1);
    if (seq < next_alloc)
        next_alloc = seq;
    lq_tail = lq_new;
    sq_tail = sq_new;
    count_recoveries++;
    if (trace)
        $display("%0d recover from %0d lq %h sq %h", cycle, seq, lq_new, sq_new);
    n_recover_valid = 1'b1;
    n_recover_lq_tail = lq_new;
    n_recover_sq_tail = sq_new;
    for (int p = 0; p < 4; p++)
        if (port_op[p] >= seq)
            port_op[p] = -1;
endfunction

// the ROB registers every completion before it acts on it
function automatic bit completion_seen(input int seq);
    return prog[seq].done && prog[seq].done_cycle < cycle;
endfunction

function automatic bit retirable(input int seq);
    op_t op;
    if (seq >= next_alloc)
        return 0;
    op = prog[seq];
    if (!op.allocated || op.wrong_path || op.faulted || !completion_seen(seq) || op.hold_retire)
        return 0;
    return op.store ? op.data_sent || op.early_retire : 1'b1;
endfunction

// a narrow store retires only together with the next store, so that the two merge at commit
function automatic bit pair_ready(input int seq);
    for (int i = seq + 1; i < next_alloc; i++) begin
        if (!retirable(i))
            return 0;
        if (prog[i].store)
            return 1;
    end

    // the program ended before the partner store
    return next_alloc == prog.size() && (stream == STREAM_NONE || stream_left <= 0);
endfunction

function automatic void rob_cycle(input int flush_seq);
    int recover_seq;
    int loads_now;
    int stores_now;
    int slot;
    int seq;
    bit alloc_held;
    op_t op;

    recover_seq = registered_flush;
    registered_flush = flush_seq;
    if (forced_recover < recover_seq)
        recover_seq = forced_recover;
    forced_recover = NEVER;

    // directed recovery
    alloc_held = 1'b0;
    if (squash_seq >= 0 && cycle + 1 == squash_cycle) begin
        if (squash_seq < recover_seq)
            recover_seq = squash_seq;
        if (squash_ghost_port >= 0) begin
            ghost_seq = squash_seq;
            ghost_port = squash_ghost_port;
        end
        alloc_held = squash_alloc_gap;
        squash_seq = -1;
    end

    // misprediction elsewhere in the core
    if (recover_percent > 0 && next_alloc > head && $urandom_range(999, 0) < recover_percent) begin
        seq = $urandom_range(next_alloc, head);
        if (seq < recover_seq)
            recover_seq = seq;
    end

    // retire in order, acting on a flush first
    loads_now = 0;
    stores_now = 0;
    while (retire_enable && head < next_alloc && head < recover_seq) begin
        op = prog[head];
        if (op.skip && !op.allocated) begin
            head++;
            continue;
        end
        if (op.allocated && op.faulted && completion_seen(head)) begin
            if (op.misaligned || op.page_fault)
                prog[head].skip = 1'b1;
            recover_seq = head;
            break;
        end
        if (!retirable(head))
            break;
        if (op.store ? stores_now == 2 : loads_now == 2)
            break;
        if (op.pair_retire && !(pair_ready(head) && stores_now == 0))
            break;
        if (!op.store && op.value != op.expect_value)
            fail($sformatf("load %0d (tag %0d, pa %h, size %0d, pc %h) retires with %h, program order gives %h",
                           head, op.tag, op.pa, op.size, op.pc, op.value, op.expect_value));
        if (trace)
            $display("%0d retire %0d", cycle, head);
        tag_state[op.tag] = TAG_RETIRED;
        prog[head].retire_cycle = cycle + 1;
        if (op.store) begin
            stores_now++;
            stores_waiting++;
            retire_fifo.push_back(cycle + 1);
            commit_order.push_back(head);
            if (!op.data_sent)
                data_owed.push_back(head);
        end else begin
            loads_now++;
            loads_live--;
        end
        head++;
        last_progress = cycle;
    end
    n_retire_loads = 2'(loads_now);
    n_retire_stores = 2'(stores_now);

    // a flush registered in this cycle for an operation that this recovery discards is dropped
    if (recover_seq < NEVER) begin
        recover_from(recover_seq);
        if (registered_flush >= recover_seq)
            registered_flush = NEVER;
    end

    // allocate in order, two a cycle at most
    slot = 0;
    while (alloc_enable && !alloc_held && slot < alloc_width) begin
        if (next_alloc == prog.size())
            generate_more();
        if (next_alloc == prog.size())
            break;
        complete_pending();
        op = prog[next_alloc];
        if (op.skip) begin
            next_alloc++;
            continue;
        end
        if (op.store ? sq_credits == 0 : loads_live == LQ_DEPTH)
            break;
        prog[next_alloc].allocated = 1'b1;
        prog[next_alloc].alloc_cycle = cycle + 1;
        prog[next_alloc].lq_before = lq_tail;
        prog[next_alloc].sq_before = sq_tail;
        prog[next_alloc].tag = next_tag;
        prog[next_alloc].issued = 1'b0;
        prog[next_alloc].done = 1'b0;
        prog[next_alloc].faulted = 1'b0;
        prog[next_alloc].flagged = 1'b0;
        prog[next_alloc].data_sent = 1'b0;
        prog[next_alloc].tlb_result = TLB_NONE;
        tag_seq[next_tag] = next_alloc;
        tag_state[next_tag] = TAG_LIVE;
        next_tag = next_tag + 8'd1;
        if (op.store) begin
            sq_tail = advance(sq_tail, sq_depth);
            sq_credits--;
            sq_held++;
            if (sq_held > sq_depth)
                fail($sformatf("bench ROB holds %0d stores in a store queue of %0d", sq_held, sq_depth));
        end else begin
            lq_tail = advance(lq_tail, LQ_DEPTH);
            loads_live++;
        end
        if (trace)
            $display("%0d allocate %0d %s lq %h sq %h va %h pa %h size %0d", cycle, next_alloc, op.store ? "store" : "load",
                     lq_tail, sq_tail, op.va, op.pa, op.size);
        n_alloc_valid[slot] = 1'b1;
        n_alloc_store[slot] = op.store;
        slot++;
        next_alloc++;
        last_progress = cycle;
    end

    schedule();

    // an issue in the recovery cycle of an operation that the recovery discards
    if (ghost_seq >= 0) begin
        port_op[ghost_port] = -1;
        present(ghost_port, ghost_seq);
        ghost_op[ghost_port] = ghost_seq;
        ghost_seq = -1;
    end
endfunction

// scheduler: loads may go ahead of older stores whose addresses are unknown

function automatic bit load_eligible(input int seq, input int p);
    op_t op;
    op = prog[seq];
    if (op.store || !op.allocated || op.issued || op.done || op.faulted || op.alloc_cycle > cycle)
        return 0;
    if (cycle + 1 < op.issue_after)
        return 0;
    if (op.port >= 0)
        return op.port == p;
    case (port_policy)
        0: return int'(op.pa[3]) == p;
        2: return p == 0;
        default: return 1;
    endcase
endfunction

function automatic bit address_eligible(input int seq);
    op_t op;
    op = prog[seq];
    return op.store && op.allocated && !op.issued && !op.done && !op.faulted && op.alloc_cycle <= cycle
           && cycle + 1 >= op.issue_after;
endfunction

function automatic bit data_eligible(input int seq);
    op_t op;
    op = prog[seq];
    return op.store && op.allocated && !op.data_sent && op.alloc_cycle <= cycle && cycle + 1 >= op.data_after;
endfunction

// a store's address and data are picked apart, so that they can go out in one cycle
function automatic bit presented(input int seq, input int kind);
    if (kind == 0)
        return port_op[0] == seq || port_op[1] == seq;
    return port_op[kind + 1] == seq;
endfunction

function automatic int pick(input int kind, input int p);
    int chosen;
    int candidates;
    chosen = -1;
    candidates = 0;

    // retired stores still owe their data and are the oldest
    if (kind == 2) begin
        while (data_owed.size() > 0 && prog[data_owed[0]].data_sent)
            void'(data_owed.pop_front());
        foreach (data_owed[k])
            if (!prog[data_owed[k]].data_sent && !presented(data_owed[k], kind) && data_eligible(data_owed[k]))
                return data_owed[k];
    end

    for (int i = head; i < next_alloc; i++) begin
        if (presented(i, kind))
            continue;
        if (kind == 0 ? load_eligible(i, p) : kind == 1 ? address_eligible(i) : data_eligible(i)) begin
            candidates++;
            if (chosen < 0 || (!issue_oldest && $urandom_range(candidates - 1, 0) == 0))
                chosen = i;
            if (issue_oldest)
                break;
        end
    end
    return chosen;
endfunction

function automatic void present(input int p, input int seq);
    op_t op;
    op = prog[seq];
    case (p)
        0, 1: begin
            n_ld_valid[p] = 1'b1;
            n_ld_base[p] = op.base;
            n_ld_offset[p] = op.offset;
            n_ld_pc[p] = op.pc;
            n_ld_lq_idx[p] = op.lq_before[4:0];
            n_ld_rob_tag[p] = op.tag;
            n_ld_size[p] = op.size;
            n_ld_signed[p] = op.sign;
        end
        2: begin
            n_sta_valid = 1'b1;
            n_sta_base = op.base;
            n_sta_offset = op.offset;
            n_sta_pc = op.pc;
            n_sta_sq_idx = op.sq_before[4:0];
            n_sta_rob_tag = op.tag;
            n_sta_size = op.size;
        end
        default: begin
            n_std_valid = 1'b1;
            n_std_sq_idx = op.sq_before[4:0];
            n_std_data = op.data;
        end
    endcase
endfunction

function automatic void schedule();
    for (int p = 0; p < 4; p++) begin
        if (port_op[p] >= 0 && $urandom_range(99, 0) < withdraw_percent)
            port_op[p] = -1;
        if (port_op[p] < 0 && $urandom_range(99, 0) < issue_percent[p])
            port_op[p] = pick(p < 2 ? 0 : p - 1, p);
        if (port_op[p] >= 0)
            present(p, port_op[p]);
    end
endfunction

// DTLB model, one answer a cycle a lane

function automatic void tlb_cycle();
    int page;
    int seq;
    int result;
    for (int lane = 0; lane < 3; lane++) begin
        n_tlb_hit[lane] = junk_inputs ? 1'($urandom) : tlb_rsp_hit[lane];
        n_tlb_fault[lane] = junk_inputs ? 1'($urandom) : tlb_rsp_fault[lane];
        n_tlb_ppn[lane] = junk_inputs ? $urandom : tlb_rsp_ppn[lane];
        seq = tlb_expect_cycle[lane][cycle % 8] == cycle ? tlb_expect_seq[lane][cycle % 8] : -1;
        tlb_expect_cycle[lane][cycle % 8] = -100;

        if (!tlb_req_valid[lane]) begin
            if (seq >= 0 && prog[seq].allocated && prog[seq].issued)
                fail($sformatf("no DTLB request on lane %0d for operation %0d accepted in cycle %0d", lane, seq, cycle - 2));
            continue;
        end
        if (seq < 0)
            fail($sformatf("DTLB request on lane %0d (vpn %h) with no access accepted two cycles before", lane, tlb_req_vpn[lane]));
        if (!prog[seq].allocated)
            continue;
        if (tlb_req_vpn[lane] != prog[seq].va[63:12])
            fail($sformatf("DTLB lane %0d asks for vpn %h, the access has %h", lane, tlb_req_vpn[lane], prog[seq].va[63:12]));

        page = page_of_vpn(tlb_req_vpn[lane]);
        result = TLB_HIT;
        if (page < 0 || page_fault[page])
            result = TLB_FAULT;
        else if (tlb_miss_next.exists(tlb_req_vpn[lane]) && tlb_miss_next[tlb_req_vpn[lane]] > 0) begin
            tlb_miss_next[tlb_req_vpn[lane]]--;
            result = TLB_MISS;
        end else if ($urandom_range(99, 0) < page_miss_percent[page])
            result = TLB_MISS;

        prog[seq].tlb_result = result;
        n_tlb_hit[lane] = result == TLB_HIT ? 1'b1 : result == TLB_FAULT ? 1'($urandom) : 1'b0;
        n_tlb_fault[lane] = result == TLB_FAULT;
        n_tlb_ppn[lane] = result == TLB_HIT ? page_ppn[page] : $urandom;
    end
endfunction

// issue transfers at the end of this cycle

function automatic void accept_issues();
    int seq;
    bit valid;
    bit ready;
    for (int p = 0; p < 4; p++) begin
        case (p)
            0, 1: begin
                valid = ld_valid[p];
                ready = ld_ready[p];
            end
            2: begin
                valid = sta_valid;
                ready = sta_ready;
            end
            default: begin
                valid = std_valid;
                ready = std_ready;
            end
        endcase
        if (ready && first_ready[p] < 0 && walk_start >= 0)
            first_ready[p] = cycle - walk_start;

        // a ghost issue is discarded, but its DTLB request may still come
        if (valid && ready && port_op[p] < 0 && ghost_op[p] >= 0 && p < 3 && !prog[ghost_op[p]].misaligned)
            tlb_expect(p, cycle + 2, ghost_op[p]);
        ghost_op[p] = -1;
        if (!(valid && ready))
            continue;
        seq = port_op[p];
        port_op[p] = -1;
        if (seq < 0 || !prog[seq].allocated)
            continue;
        last_progress = cycle;
        if (p == 3) begin
            if (trace)
                $display("%0d data %0d", cycle, seq);
            prog[seq].data_sent = 1'b1;
            prog[seq].data_cycle = cycle;
            continue;
        end
        if (trace)
            $display("%0d issue %0d port %0d tag %0d pa %h size %0d", cycle, seq, p, prog[seq].tag, prog[seq].pa, prog[seq].size);
        prog[seq].issued = 1'b1;
        prog[seq].issue_cycle = cycle;
        prog[seq].issue_port = p;
        prog[seq].accepts++;
        prog[seq].tlb_result = TLB_NONE;
        if (!prog[seq].misaligned)
            tlb_expect(p, cycle + 2, seq);
    end
endfunction

// completions from the writeback, store completion and flush ports

function automatic int completion_owner(input logic [7:0] tag, input string what);
    if (tag_state[tag] == TAG_DISCARDED) begin
        if (cycle > tag_discard[tag] + 2)
            fail($sformatf("%s for discarded tag %0d in cycle %0d, recovery was in cycle %0d", what, tag, cycle, tag_discard[tag]));
        return -1;
    end

    // a tag given out again by the recovery still names the discarded operation up to r+2
    if (tag_state[tag] == TAG_LIVE && cycle <= tag_discard[tag] + 2 && prog[tag_seq[tag]].alloc_cycle >= tag_discard[tag])
        return -1;
    if (tag_state[tag] != TAG_LIVE)
        fail($sformatf("%s for tag %0d, which is not in flight", what, tag));
    return tag_seq[tag];
endfunction

function automatic bit fill_error_covers(input int seq);
    logic [43:6] line;
    line = prog[seq].pa[43:6];
    return l2_error_end.exists(line) && l2_error_end[line] + 40 >= prog[seq].issue_cycle;
endfunction

function automatic void load_completion(input int p);
    int seq;
    int latency;
    op_t op;
    if (wb_status[p] == DONE)
        count_loads_done++;
    seq = completion_owner(wb_rob_tag[p], $sformatf("writeback on pipe %0d", p));
    if (seq < 0)
        return;
    op = prog[seq];
    if (trace)
        $display("%0d writeback %0d pipe %0d status %0d data %h", cycle, seq, p, wb_status[p], wb_data[p]);
    if (op.store)
        fail($sformatf("load writeback on pipe %0d names store %0d", p, seq));
    if (!op.issued)
        fail($sformatf("writeback on pipe %0d for load %0d (tag %0d), which is not issued (tag last recovered in cycle %0d)",
                       p, seq, op.tag, tag_discard[op.tag]));
    if (op.issue_port != p)
        fail($sformatf("load %0d issued on pipe %0d is written back on pipe %0d", seq, op.issue_port, p));
    latency = cycle - op.issue_cycle;
    prog[seq].issued = 1'b0;
    last_progress = cycle;

    case (wb_status[p])
        DONE: begin
            if (op.misaligned || op.tlb_result == TLB_FAULT)
                fail($sformatf("load %0d completes done, expected fault (misaligned %0d)", seq, op.misaligned));
            if (op.tlb_result != TLB_HIT)
                fail($sformatf("load %0d completes done after DTLB result %0d", seq, op.tlb_result));
            if (latency < 7 || (op.strict_latency && latency != 7))
                fail($sformatf("load %0d hit written back %0d cycles after issue", seq, latency));
            if (op.flagged && wb_data[p] == op.expect_value)
                fail($sformatf("load %0d was flagged but holds the program-order value", seq));
            prog[seq].done = 1'b1;
            prog[seq].value = wb_data[p];
            prog[seq].done_cycle = cycle;
            count_live_loads_done++;
        end
        REPLAY: begin
            count_replays++;
            if (op.tlb_result != TLB_MISS || latency != 7)
                fail($sformatf("load %0d replay status after DTLB result %0d, %0d cycles", seq, op.tlb_result, latency));
        end
        FAULT: begin
            if (op.misaligned || op.tlb_result == TLB_FAULT) begin
                if (latency != 7)
                    fail($sformatf("load %0d fault written back %0d cycles after issue", seq, latency));
            end else if (op.tlb_result != TLB_HIT || !fill_error_covers(seq)) begin
                fail($sformatf("load %0d (pa %h) completes with fault, no fill error for its line", seq, op.pa));
            end
            if (op.flagged)
                fail($sformatf("load %0d was flagged and then completes with fault", seq));
            count_faults++;
            prog[seq].faulted = 1'b1;
            prog[seq].done = 1'b1;
            prog[seq].done_cycle = cycle;
        end
        default: fail($sformatf("load %0d writeback status 3", seq));
    endcase
endfunction

function automatic int store_completion();
    int seq;
    op_t op;
    seq = completion_owner(wb_st_rob_tag, "store completion");
    if (seq < 0)
        return -1;
    op = prog[seq];
    if (trace)
        $display("%0d store completion %0d status %0d", cycle, seq, wb_st_status);
    if (!op.store)
        fail($sformatf("store completion names load %0d", seq));
    if (!op.issued)
        fail($sformatf("completion for store %0d (tag %0d), which is not issued (tag last recovered in cycle %0d)",
                       seq, op.tag, tag_discard[op.tag]));
    if (cycle - op.issue_cycle != 6)
        fail($sformatf("store %0d completes %0d cycles after its address issue", seq, cycle - op.issue_cycle));
    prog[seq].issued = 1'b0;
    last_progress = cycle;
    case (wb_st_status)
        DONE: begin
            if (op.misaligned || op.tlb_result != TLB_HIT)
                fail($sformatf("store %0d completes done, misaligned %0d, DTLB result %0d", seq, op.misaligned, op.tlb_result));
            prog[seq].done = 1'b1;
            prog[seq].done_cycle = cycle;
        end
        REPLAY: begin
            if (op.tlb_result != TLB_MISS)
                fail($sformatf("store %0d replay status after DTLB result %0d", seq, op.tlb_result));
        end
        FAULT: begin
            if (!(op.misaligned || op.tlb_result == TLB_FAULT))
                fail($sformatf("store %0d completes with fault", seq));
            prog[seq].faulted = 1'b1;
            prog[seq].done = 1'b1;
            prog[seq].done_cycle = cycle;
        end
        default: fail($sformatf("store %0d completion status 3", seq));
    endcase
    return seq;
endfunction

// a flush must name a younger, overlapping load accepted no later than the store address
function automatic int check_flush(input int store_seq);
    int seq;
    op_t load_op;
    op_t store_op;
    count_flushes++;
    seq = tag_seq[flush_rob_tag];
    if (seq >= 0 && seq < prog.size())
        reference.train_violation(prog[seq].pc);
    if (!wb_st_valid)
        fail("flush without a store completion in the same cycle");
    if (store_seq < 0) begin
        void'(completion_owner(flush_rob_tag, "flush"));
        return NEVER;
    end
    store_op = prog[store_seq];
    if (wb_st_status != DONE)
        fail($sformatf("flush with store %0d completing with status %0d", store_seq, wb_st_status));
    seq = completion_owner(flush_rob_tag, "flush");
    if (seq < 0)
        return NEVER;
    load_op = prog[seq];
    if (load_op.store)
        fail($sformatf("flush names store %0d", seq));
    if (flush_lq_idx != load_op.lq_before[4:0])
        fail($sformatf("flush of load %0d gives lq index %0d, the load has %0d", seq, flush_lq_idx, load_op.lq_before[4:0]));
    if (seq < store_seq)
        fail($sformatf("flush by store %0d names older load %0d", store_seq, seq));
    if (!reference.overlaps(load_op.pa, load_op.size, store_op.pa, store_op.size))
        fail($sformatf("flush by store %0d (pa %h) names load %0d (pa %h) that does not overlap", store_seq, store_op.pa, seq, load_op.pa));
    if (load_op.misaligned || load_op.page_fault || load_op.faulted)
        fail($sformatf("flush names faulting load %0d", seq));
    if (load_op.accepts == 0 || load_op.issue_cycle > store_op.issue_cycle)
        fail($sformatf("flush names load %0d accepted in cycle %0d, after store %0d in cycle %0d",
                       seq, load_op.issue_cycle, store_seq, store_op.issue_cycle));
    if (load_op.done && !load_op.faulted && load_op.value == load_op.expect_value)
        fail($sformatf("flush names load %0d whose value already follows program order", seq));
    if (trace)
        $display("%0d flush %0d by store %0d", cycle, seq, store_seq);
    prog[seq].flagged = 1'b1;
    last_flush_seq = seq;
    last_flush_cycle = cycle;
    return seq;
endfunction

// L2 slice: request beats, credits and responses

function automatic void reset_l2();
    l2_inbox.delete();
    l2_reads.delete();
    l2_lsu_credits = 4;
    l2_rsp_credits = 4;
    l2_wb_open = 1'b0;
    l2_wb_next = 0;
    l2_credits_owed = 0;
    l2_line_busy.delete();
    l2_dirty.delete();
    for (int i = 0; i < 4; i++)
        l2_id_busy[i] = 1'b0;
endfunction

// a released store leaves its line dirty in the cache until the line is written back, unless a fill error dropped it
function automatic void store_released(input int seq);
    logic [43:6] line;
    prog[seq].release_cycle = cycle;
    line = prog[seq].pa[43:6];
    if (l2_error_end.exists(line) && l2_error_end[line] >= prog[seq].retire_cycle)
        return;
    l2_dirty[line] = 1'b1;
endfunction

function automatic bit l2_idle();
    return l2_inbox.size() == 0 && l2_reads.size() == 0 && !l2_wb_open && l2_lsu_credits == 4 && l2_rsp_credits == 4
           && l2_credits_owed == 0;
endfunction

function automatic void l2_cycle();
    l2_beat_t beat;
    l2_read_t read;
    int candidates [$];
    int index;
    int page;
    int latency;
    bit held;
    logic [43:6] line;

    n_l2_req_credit = 1'b0;
    n_l2_rsp_valid = 1'b0;
    if (junk_inputs) begin
        n_l2_rsp_data = {$urandom, $urandom, $urandom, $urandom};
        n_l2_rsp_id = 2'($urandom);
        n_l2_rsp_beat = 2'($urandom);
        n_l2_rsp_error = 1'($urandom);
    end

    // beats from the LSU
    if (l2_rsp_credit) begin
        l2_rsp_credits++;
        if (l2_rsp_credits > 4)
            fail("LSU returned more response credits than beats it received");
    end
    if (l2_req_valid) begin
        last_progress = cycle;
        if (l2_lsu_credits == 0)
            fail("L2 request beat sent without a credit");
        l2_lsu_credits--;
        beat.write = l2_req_write;
        beat.line = l2_req_addr;
        beat.id = l2_req_id;
        beat.beat = l2_req_beat;
        beat.data = l2_req_data;
        if (l2_req_write) begin
            if (l2_req_beat == 2'd0) begin
                if (l2_wb_open)
                    fail("writeback started inside another writeback");
                if (l2_line_busy.exists(l2_req_addr) && l2_line_busy[l2_req_addr] > 0)
                    fail($sformatf("writeback of line %h while a read of it is outstanding", l2_req_addr));
                if (l2_id_busy[l2_req_id])
                    fail($sformatf("writeback with id %0d after that entry's read", l2_req_id));
                l2_wb_open = 1'b1;
                l2_dirty.delete(l2_req_addr);
                l2_wb_lines.push_back(l2_req_addr);
                l2_wb_line = l2_req_addr;
                l2_wb_next = 1;
                l2_writebacks_seen++;
                l2_writeback_at[l2_req_addr] = cycle;
                l2_line_id[l2_req_addr] = l2_req_id;
            end else begin
                if (!l2_wb_open || l2_req_addr != l2_wb_line || int'(l2_req_beat) != l2_wb_next)
                    fail($sformatf("writeback beat %0d of line %h out of order", l2_req_beat, l2_req_addr));
                l2_wb_next++;
                if (l2_wb_next == 4) begin
                    l2_wb_open = 1'b0;
                    l2_writeback_end[l2_req_addr] = cycle;
                end
            end
        end else begin
            if (l2_wb_open)
                fail("read request between the beats of a writeback");
            if (l2_req_beat != 2'd0)
                fail("read request with a beat number");
            if (l2_id_busy[l2_req_id])
                fail($sformatf("read with id %0d while that id has a read outstanding", l2_req_id));
            if (l2_line_busy.exists(l2_req_addr) && l2_line_busy[l2_req_addr] > 0)
                fail($sformatf("second read for line %h while the first is outstanding", l2_req_addr));
            if (l2_dirty.exists(l2_req_addr))
                fail($sformatf("read of line %h before the writeback of its committed stores", l2_req_addr));
            l2_id_busy[l2_req_id] = 1'b1;
            l2_line_busy[l2_req_addr] = 1;
            l2_reads_seen++;
            l2_read_at[l2_req_addr] = cycle;
            l2_line_id[l2_req_addr] = l2_req_id;
            if (l2_line_reads.exists(l2_req_addr))
                l2_line_reads[l2_req_addr]++;
            else
                l2_line_reads[l2_req_addr] = 1;
        end
        if (trace)
            $display("%0d l2 request write %0d line %h id %0d beat %0d", cycle, l2_req_write, l2_req_addr, l2_req_id, l2_req_beat);
        l2_inbox.push_back(beat);
    end

    // take one beat a cycle from the buffer, returning its credit
    // While credits are held the slice may still work through its buffer and owe the credits, so a read can be
    // answered while the LSU has no credit to finish a writeback.
    held = cycle < l2_credit_hold_until;
    if (l2_inbox.size() > 0 && (held ? l2_process_held : $urandom_range(99, 0) < l2_credit_percent)) begin
        beat = l2_inbox.pop_front();
        if (held) begin
            l2_credits_owed++;
        end else begin
            n_l2_req_credit = 1'b1;
            l2_lsu_credits++;
        end
        line = beat.line;
        if (beat.write) begin
            l2_wb_data[beat.beat] = beat.data;
            if (beat.beat == 2'd3)
                for (int k = 0; k < 4; k++) begin
                    reference.backing_write({line, 3'(2 * k)}, l2_wb_data[k][63:0]);
                    reference.backing_write({line, 3'(2 * k + 1)}, l2_wb_data[k][127:64]);
                end
        end else begin
            read.id = beat.id;
            read.line = line;
            for (int k = 0; k < 4; k++)
                read.beat_data[k] = {reference.backing_dw({line, 3'(2 * k + 1)}), reference.backing_dw({line, 3'(2 * k)})};
            latency = $urandom_range(l2_latency_max, l2_latency_min);
            if (l2_latency_next.exists(line)) begin
                latency = l2_latency_next[line];
                l2_latency_next.delete(line);
            end
            read.ready_cycle = cycle + latency;
            read.next_beat = 0;
            read.pause_after = 3;
            if (l2_pause_next.exists(line)) begin
                read.pause_after = l2_pause_next[line];
                l2_pause_next.delete(line);
            end
            read.last_beat_at = 0;
            if (l2_last_beat_next.exists(line)) begin
                read.last_beat_at = l2_last_beat_next[line];
                l2_last_beat_next.delete(line);
            end
            read.error = 4'h0;
            page = page_of_ppn(line[43:12]);
            if (l2_error_next.exists(line)) begin
                read.error = l2_error_next[line] >= 4 ? 4'hF << (l2_error_next[line] - 4) : 4'h1 << l2_error_next[line];
                l2_error_next.delete(line);
            end else if (page >= 0 && $urandom_range(99, 0) < page_fill_error_percent[page]) begin
                read.error = 4'h1 << $urandom_range(3, 0);
            end
            l2_reads.push_back(read);
        end
    end
    if (!held && !n_l2_req_credit && l2_credits_owed > 0) begin
        l2_credits_owed--;
        n_l2_req_credit = 1'b1;
        l2_lsu_credits++;
    end

    // one response beat a cycle, beats of one read in order
    if (l2_rsp_credits > 0 && $urandom_range(99, 0) < l2_rsp_percent) begin
        for (int i = 0; i < l2_reads.size(); i++)
            if (l2_reads[i].ready_cycle <= cycle + 1 && l2_reads[i].next_beat <= l2_reads[i].pause_after
                && (l2_reads[i].next_beat < 3 || l2_reads[i].last_beat_at <= cycle + 1)) begin
                candidates.push_back(i);
                if (!l2_interleave)
                    break;
            end
        if (candidates.size() > 0) begin
            index = candidates[$urandom_range(candidates.size() - 1, 0)];
            read = l2_reads[index];
            if (trace)
                $display("%0d l2 response line %h id %0d beat %0d error %0d", cycle, read.line, read.id, read.next_beat, read.error[read.next_beat]);
            n_l2_rsp_valid = 1'b1;
            n_l2_rsp_id = read.id;
            n_l2_rsp_beat = 2'(read.next_beat);
            n_l2_rsp_data = read.beat_data[read.next_beat];
            n_l2_rsp_error = read.error[read.next_beat];
            l2_rsp_credits--;
            l2_reads[index].next_beat++;
            last_progress = cycle;
            if (read.next_beat == 3) begin
                if (read.error != 4'h0) begin
                    count_fill_errors++;
                    l2_error_end[read.line] = cycle + 1;
                end
                l2_id_busy[read.id] = 1'b0;
                l2_line_busy[read.line] = 0;
                l2_reads.delete(index);
            end
        end
    end
endfunction

// AXI4-Lite master, deciding once a clk_axi cycle

function automatic int axi_push(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb, input int expect_resp,
                                input logic [31:0] expect_data, input logic [31:0] mask);
    axi_txn_t txn;
    txn.write = write;
    txn.addr = addr;
    txn.data = data;
    txn.strb = strb;
    txn.expect_resp = expect_resp;
    txn.expect_data = expect_data;
    txn.mask = mask;
    txn.order = $urandom_range(2, 0);
    txn.id = axi_next_id++;
    axi_result_done[txn.id] = 1'b0;
    if (write)
        axi_writes.push_back(txn);
    else
        axi_reads.push_back(txn);
    return txn.id;
endfunction

function automatic void axi_finish(input axi_txn_t txn, input logic [1:0] resp, input logic [31:0] data);
    axi_result_done[txn.id] = 1'b1;
    axi_result_resp[txn.id] = int'(resp);
    axi_result_data[txn.id] = data;
    if (txn.expect_resp >= 0 && int'(resp) != txn.expect_resp)
        fail($sformatf("AXI %s of 0x%03h responds %0d, expected %0d", txn.write ? "write" : "read", txn.addr, resp, txn.expect_resp));
    if (!txn.write && resp == OKAY && ((data ^ txn.expect_data) & txn.mask) != 0)
        fail($sformatf("AXI read of 0x%03h gives %h, expected %h under mask %h", txn.addr, data, txn.expect_data, txn.mask));
    if (!txn.write && resp == SLVERR && data != 32'h0)
        fail($sformatf("AXI read of 0x%03h with SLVERR gives data %h", txn.addr, data));
endfunction

function automatic void axi_abandon();
    axi_txn_t txn;
    if (axi_writes.size() > 0 && (axi_aw_sent || axi_w_sent || n_awvalid || n_wvalid)) begin
        txn = axi_writes.pop_front();
        axi_result_done[txn.id] = 1'b1;
        axi_result_resp[txn.id] = -1;
    end
    if (axi_reads.size() > 0 && (axi_ar_sent || n_arvalid)) begin
        txn = axi_reads.pop_front();
        axi_result_done[txn.id] = 1'b1;
        axi_result_resp[txn.id] = -1;
    end
    axi_aw_sent = 1'b0;
    axi_w_sent = 1'b0;
    axi_ar_sent = 1'b0;
    n_awvalid = 1'b0;
    n_wvalid = 1'b0;
    n_arvalid = 1'b0;
    n_bready = 1'b0;
    n_rready = 1'b0;
endfunction

function automatic void axi_cycle();
    axi_txn_t txn;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;

    // reset requests take effect at this clk_axi cycle
    if (axi_reset_request) begin
        axi_reset_request = 1'b0;
        n_axil_rst_n = 1'b0;
        axi_abandon();
    end

    if (!axil_rst_n) begin
        axi_reset_cycles++;
        // readies come from flops, so they may stay high in the first reset cycle
        if (axi_reset_cycles > 1) begin
            if (axil_awready || axil_wready || axil_arready)
                fail($sformatf("AXI ready high in clk_axi cycle %0d of AXI reset (aw %0d w %0d ar %0d)",
                               axi_reset_cycles, axil_awready, axil_wready, axil_arready));
        end
        if (axi_reset_cycles > 1 && (axil_bvalid || axil_rvalid))
            fail("AXI response valid in AXI reset");
        axi_prev_bvalid = 1'b0;
        axi_prev_rvalid = 1'b0;
        if (axi_release_request) begin
            axi_release_request = 1'b0;
            n_axil_rst_n = 1'b1;
        end else begin
            return;
        end
    end else begin
        axi_reset_cycles = 0;
    end

    // every channel is ready by the second clk_axi cycle after the reset
    if (axil_rst_n) begin
        axi_since_reset++;
        if (axi_since_reset <= 2) begin
            axi_ready_seen[0] |= axil_awready;
            axi_ready_seen[1] |= axil_wready;
            axi_ready_seen[2] |= axil_arready;
        end
        if (axi_since_reset == 2 && !(axi_ready_seen[0] && axi_ready_seen[1] && axi_ready_seen[2]))
            fail("AXI channels not ready by the second clk_axi cycle after the AXI reset");
    end else begin
        axi_since_reset = 0;
        axi_ready_seen[0] = 1'b0;
        axi_ready_seen[1] = 1'b0;
        axi_ready_seen[2] = 1'b0;
    end

    // handshakes at this clk_axi edge
    aw_done = axil_rst_n && axil_awvalid && axil_awready;
    w_done = axil_rst_n && axil_wvalid && axil_wready;
    b_done = axil_rst_n && axil_bvalid && axil_bready;
    ar_done = axil_rst_n && axil_arvalid && axil_arready;
    r_done = axil_rst_n && axil_rvalid && axil_rready;

    if (axil_rst_n) begin
        if (axi_prev_bvalid && !axi_prev_bready && (!axil_bvalid || axil_bresp != axi_prev_bresp))
            fail("AXI write response dropped or changed before it was taken");
        if (axi_prev_rvalid && !axi_prev_rready && (!axil_rvalid || axil_rdata != axi_prev_rdata))
            fail("AXI read data dropped or changed before they were taken");
        if (axil_bvalid && !(axi_writes.size() > 0 && axi_aw_sent && axi_w_sent))
            fail("AXI write response with no write in progress");
        if (axil_rvalid && !(axi_reads.size() > 0 && axi_ar_sent))
            fail("AXI read data with no read in progress");
        if (axi_aw_sent && axil_awready)
            fail("AXI write address ready while a write is in progress");
        if (axi_w_sent && axil_wready)
            fail("AXI write data ready while a write is in progress");
        if (axi_ar_sent && axil_arready)
            fail("AXI read address ready while a read is in progress");
        axi_prev_bvalid = axil_bvalid;
        axi_prev_bready = axil_bready;
        axi_prev_bresp = axil_bresp;
        axi_prev_rvalid = axil_rvalid;
        axi_prev_rready = axil_rready;
        axi_prev_rdata = axil_rdata;
    end

    // write channel
    if (axi_writes.size() > 0) begin
        txn = axi_writes[0];
        if (aw_done)
            axi_aw_sent = 1'b1;
        if (w_done)
            axi_w_sent = 1'b1;
        if (b_done) begin
            void'(axi_writes.pop_front());
            axi_aw_sent = 1'b0;
            axi_w_sent = 1'b0;
            axi_finish(txn, axil_bresp, 32'h0);
            axi_prev_bvalid = 1'b0;
        end
    end
    n_awvalid = 1'b0;
    n_wvalid = 1'b0;
    n_bready = axi_writes.size() > 0 && 1'($urandom_range(3, 0) != 0);
    if (axi_writes.size() > 0) begin
        txn = axi_writes[0];
        n_awaddr = txn.addr;
        n_wdata = txn.data;
        n_wstrb = txn.strb;
        n_awvalid = !axi_aw_sent && (txn.order != 2 || axi_w_sent);
        n_wvalid = !axi_w_sent && (txn.order != 1 || axi_aw_sent);
    end

    // read channel
    if (axi_reads.size() > 0) begin
        txn = axi_reads[0];
        if (ar_done)
            axi_ar_sent = 1'b1;
        if (r_done) begin
            void'(axi_reads.pop_front());
            axi_ar_sent = 1'b0;
            axi_finish(txn, axil_rresp, axil_rdata);
            axi_prev_rvalid = 1'b0;
        end
    end
    n_arvalid = 1'b0;
    n_rready = axi_reads.size() > 0 && 1'($urandom_range(3, 0) != 0);
    if (axi_reads.size() > 0) begin
        txn = axi_reads[0];
        n_araddr = txn.addr;
        n_arvalid = !axi_ar_sent;
    end
endfunction

// one bench cycle: outputs of this cycle decide the inputs of the next

function automatic void idle_inputs();
    n_alloc_valid = 2'b00;
    n_alloc_store = 2'b00;
    n_retire_loads = 2'd0;
    n_retire_stores = 2'd0;
    n_recover_valid = 1'b0;
    n_ld_valid[0] = 1'b0;
    n_ld_valid[1] = 1'b0;
    n_sta_valid = 1'b0;
    n_std_valid = 1'b0;
    if (junk_inputs) begin
        n_recover_lq_tail = 6'($urandom);
        n_recover_sq_tail = 6'($urandom);
        for (int p = 0; p < 2; p++) begin
            n_ld_base[p] = {$urandom, $urandom};
            n_ld_offset[p] = {$urandom, $urandom};
            n_ld_rob_tag[p] = 8'($urandom);
        end
        n_sta_base = {$urandom, $urandom};
        n_std_data = {$urandom, $urandom};
    end
endfunction

function automatic void bench_core_reset();
    reset_rob();
    reset_l2();
    reference.core_reset();
    walk_start = -1;
    for (int p = 0; p < 4; p++)
        first_ready[p] = -1;
    walk_checked = 1'b0;
endfunction

function automatic void check_reset_outputs();
    if (wb_valid[0] || wb_valid[1] || wb_st_valid || flush_valid)
        fail("completion or flush valid during core reset");
    if (tlb_req_valid[0] || tlb_req_valid[1] || tlb_req_valid[2])
        fail("DTLB request during core reset");
    if (l2_req_valid || l2_rsp_credit || sq_free != 6'd0)
        fail("L2 request, response credit or store credit during core reset");
endfunction

function automatic void check_ready_low(input string when);
    if (ld_ready[0] || ld_ready[1] || sta_ready || std_ready)
        fail($sformatf("issue port ready %s (ld0 %0d ld1 %0d sta %0d std %0d)", when, ld_ready[0], ld_ready[1], sta_ready, std_ready));
endfunction

function automatic void process_cycle();
    int store_seq;
    int flush_seq;
    int free;

    idle_inputs();
    n_rst_n = rst_n;

    // clk_axi stops only while both domains are in reset
    if (rst_n || axil_rst_n) begin
        if (phase_running >= 3 && axil_phase !== ~phase_before)
            fail($sformatf("axil_phase %b after %b with rst_n %b and axil_rst_n %b", axil_phase, phase_before, rst_n, axil_rst_n));
        phase_running++;
    end else begin
        phase_running = 0;
    end
    phase_before = axil_phase;

    if (axil_phase === 1'b1)
        axi_cycle();

    // core reset: drop the bench's side of every core port together with the block
    if (!rst_n) begin
        if (!core_in_reset) begin
            core_in_reset = 1'b1;
            bench_core_reset();
        end else begin
            check_reset_outputs();
            check_ready_low("during core reset");
        end
        n_l2_req_credit = 1'b0;
        n_l2_rsp_valid = 1'b0;
        for (int lane = 0; lane < 3; lane++) begin
            n_tlb_hit[lane] = tlb_rsp_hit[lane];
            n_tlb_fault[lane] = tlb_rsp_fault[lane];
            n_tlb_ppn[lane] = tlb_rsp_ppn[lane];
        end

        // the ROB allocates in the first cycle with rst_n high
        if (reset_release) begin
            reset_release = 1'b0;
            n_rst_n = 1'b1;
            rob_cycle(NEVER);
        end
        return;
    end
    if (core_in_reset) begin
        core_in_reset = 1'b0;
        walk_start = cycle;
    end

    // predictor walk
    if (walk_start >= 0 && cycle - walk_start < 256)
        check_ready_low("during the predictor walk");
    if (walk_start >= 0 && !walk_checked && cycle - walk_start > 260) begin
        walk_checked = 1'b1;
        for (int p = 0; p < 4; p++)
            if (first_ready[p] < 256 || first_ready[p] > 260)
                fail($sformatf("issue port %0d first ready in cycle %0d after the reset, expected 256 to 260", p, first_ready[p]));
    end

    if (walk_start >= 0 && cycle - walk_start > 260 && !(sta_ready && std_ready))
        fail("store-address or store-data port not ready outside reset and the walk");

    accept_issues();
    tlb_cycle();

    for (int p = 0; p < 2; p++)
        if (wb_valid[p])
            load_completion(p);

    store_seq = -1;
    if (wb_st_valid)
        store_seq = store_completion();
    flush_seq = NEVER;
    if (flush_valid)
        flush_seq = check_flush(store_seq);

    // credits reach the allocation logic through the ROB input register, grant included
    sq_credits += registered_credits;
    registered_credits = 0;

    // every store credit is granted in the first cycle with iss_sta_ready high after a core reset
    free = int'(sq_free);
    if (sq_depth == 0 && (free > 0 || first_ready[2] >= 0)) begin
        if (first_ready[2] < 0 || cycle != walk_start + first_ready[2])
            fail($sformatf("store credits %0d after the reset, iss_sta_ready first high in cycle %0d", free, first_ready[2]));
        if (free == 0)
            fail("no store credits granted in the first cycle with iss_sta_ready high");
        if (free < 16 || free > 32 || (sq_depth_seen > 0 && free != sq_depth_seen))
            fail($sformatf("store-queue grant of %0d credits (earlier grant %0d)", free, sq_depth_seen));
        sq_depth = free;
        sq_depth_seen = free;
        registered_credits = free;
        grant_cycle = cycle;
        free = 0;
        if (trace)
            $display("%0d store credits granted %0d", cycle, sq_depth);
    end

    // store credits come back in commit order
    if (free > 2)
        fail($sformatf("rob_sq_free is %0d", free));
    if (free > stores_waiting)
        fail($sformatf("rob_sq_free returns %0d with %0d retired stores in the queue", free, stores_waiting));
    for (int i = 0; i < free; i++) begin
        if (cycle - retire_fifo[0] > commit_bound)
            fail($sformatf("retired store waited %0d cycles to commit", cycle - retire_fifo[0]));
        void'(retire_fifo.pop_front());
        store_released(commit_order.pop_front());
    end
    if (retire_fifo.size() > 0 && cycle - retire_fifo[0] > commit_bound)
        fail($sformatf("retired store not committed after %0d cycles", commit_bound));
    registered_credits += free;
    sq_held -= free;
    stores_waiting -= free;
    if (sq_credits + registered_credits > sq_depth || sq_credits + registered_credits + sq_held != sq_depth)
        fail($sformatf("store credits %0d and %0d stores held do not make a queue of %0d", sq_credits + registered_credits,
                       sq_held, sq_depth));
    count_sq_free += free;
    if (free > 0)
        last_progress = cycle;
    if (trace && free > 0)
        $display("%0d store credits %0d", cycle, free);

    l2_cycle();
    rob_cycle(flush_seq);

    // every accepted access completes, and the oldest one retires, in bounded time
    for (int i = head; i < next_alloc && i < head + 64; i++)
        if (prog[i].allocated && prog[i].issued && cycle - prog[i].issue_cycle > 2500)
            fail($sformatf("%s %0d (tag %0d, pa %h) accepted on port %0d in cycle %0d has not completed",
                           prog[i].store ? "store" : "load", i, prog[i].tag, prog[i].pa, prog[i].issue_port, prog[i].issue_cycle));
    if (head != watched_head) begin
        watched_head = head;
        watched_since = cycle;
    end else if (head < next_alloc && cycle - watched_since > 5000) begin
        fail($sformatf("operation %0d at the ROB head has not retired for 5000 cycles", head));
    end
endfunction

// the engine runs at every falling edge, and test sequences resume after it
event cycle_done;
bit   engine_on = 1'b0;

always @(negedge clk) begin
    if (engine_on) begin
        cycle++;
        apply_inputs();
        process_cycle();
        if (cycle > cycle_limit)
            fail("watchdog: cycle limit reached");
        if (cycle - last_progress > 3000)
            fail("watchdog: no progress for 3000 cycles");
        -> cycle_done;
    end
end

task automatic step();
    @(cycle_done);
endtask

task automatic run(input int cycles);
    repeat (cycles)
        step();
endtask

// waits

function automatic bit quiet();
    return head >= prog.size() && next_alloc >= prog.size() && sq_depth > 0 && sq_credits == sq_depth && stores_waiting == 0
           && data_owed.size() == 0
           && l2_idle() && port_op[0] < 0 && port_op[1] < 0 && port_op[2] < 0 && port_op[3] < 0
           && axi_writes.size() == 0 && axi_reads.size() == 0;
endfunction

task automatic wait_quiet(input int limit = 20000);
    int start;
    start = cycle;
    stream = STREAM_NONE;
    while (!quiet()) begin
        if (cycle - start > limit)
            fail($sformatf("no quiet state after %0d cycles (head %0d of %0d, credits %0d)", limit, head, prog.size(), sq_credits));
        step();
    end
    run(12);
endtask

task automatic wait_retired(input int seq, input int limit = 5000);
    int start;
    start = cycle;
    while (head <= seq) begin
        if (cycle - start > limit)
            fail($sformatf("operation %0d not retired after %0d cycles", seq, limit));
        step();
    end
endtask

task automatic wait_done(input int seq, input int limit = 5000);
    int start;
    start = cycle;
    while (!(prog[seq].done || head > seq)) begin
        if (cycle - start > limit)
            fail($sformatf("operation %0d not complete after %0d cycles", seq, limit));
        step();
    end
endtask

task automatic wait_accepted(input int seq, input int limit = 2000);
    int start;
    start = cycle;
    while (!(prog[seq].allocated && prog[seq].accepts > 0)) begin
        if (cycle - start > limit)
            fail($sformatf("operation %0d not accepted after %0d cycles", seq, limit));
        step();
    end
endtask

task automatic wait_stream();
    while (stream_left > 0 || next_alloc < prog.size())
        step();
endtask

// AXI helpers

task automatic axi_wait(input int id);
    int start;
    start = cycle;
    while (!axi_result_done[id]) begin
        if (cycle - start > 400)
            fail("AXI access not answered within 400 cycles");
        step();
    end
endtask

task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                         input int expect_resp = 0);
    int id;
    id = axi_push(1'b1, addr, data, strb, expect_resp, 32'h0, 32'h0);
    axi_wait(id);
endtask

task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input int expect_resp = 0);
    int id;
    id = axi_push(1'b0, addr, 32'h0, 4'h0, expect_resp, 32'h0, 32'h0);
    axi_wait(id);
    data = axi_result_data[id];
endtask

task automatic axi_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF,
                          input int expect_resp = 0);
    int id;
    id = axi_push(1'b0, addr, 32'h0, 4'h0, expect_resp, value, mask);
    axi_wait(id);
endtask

task automatic set_mode(input int mode);
    axi_write(REG_CTRL, 32'h100 | 32'(mode));
endtask

// counters against the bench's own count of port events since the last baseline
int base_loads;
int base_commits;
int base_flushes;
int base_misses;
int base_evictions;
int base_fill_errors;
int base_drops;

task automatic baseline_counters();
    wait_quiet();
    for (int r = 0; r < 8; r++)
        axi_write(REG_LOADS + 12'(4 * r), 32'h0);
    base_loads = count_loads_done;
    base_commits = count_sq_free;
    base_flushes = count_flushes;
    base_misses = l2_reads_seen;
    base_evictions = l2_writebacks_seen;
    base_fill_errors = count_fill_errors;
    base_drops = count_drops;
endtask

task automatic check_counters();
    run(8);
    axi_expect(REG_LOADS, 32'(count_loads_done - base_loads));
    axi_expect(REG_COMMITS, 32'(count_sq_free - base_commits - (count_drops - base_drops)));
    axi_expect(REG_VIOLATIONS, 32'(count_flushes - base_flushes));
    axi_expect(REG_MISSES, 32'(l2_reads_seen - base_misses));
    axi_expect(REG_EVICTIONS, 32'(l2_writebacks_seen - base_evictions));
    axi_expect(REG_FILL_ERRORS, 32'(count_fill_errors - base_fill_errors));
endtask

task automatic read_counter(input logic [11:0] addr, output int value);
    logic [31:0] data;
    axi_read(addr, data);
    value = int'(data);
endtask

// every doubleword that a store touched is read back at the end
task automatic read_back();
    logic [40:0] dw;
    logic [43:0] pa;
    int page;
    int count;
    count = 0;
    if (reference.image.first(dw)) begin
        do begin
            pa = {dw, 3'b000};
            page = page_of_ppn(pa[43:12]);
            if (page >= 0) begin
                void'(load(page, int'(pa[11:0]), 2'd3));
                count++;
            end
        end while (reference.image.next(dw) && count < 400);
    end
    wait_quiet();
endtask

// defaults and power-on

task automatic init_bench();
    cycle = 0;
    failures = 0;
    junk_inputs = 1'b0;
    cycle_limit = 60000;
    last_progress = 0;
    watched_head = 0;
    watched_since = 0;
    next_tag = 8'd0;
    for (int t = 0; t < 256; t++) begin
        tag_state[t] = TAG_FREE;
        tag_seq[t] = -1;
        tag_discard[t] = 0;
    end
    blank_op = '{default: 0};
    blank_op.port = -1;
    blank_op.pending = 1'b1;
    reset_rob();
    alloc_enable = 1'b1;
    alloc_width = 2;
    retire_enable = 1'b1;
    for (int p = 0; p < 4; p++)
        issue_percent[p] = 100;
    issue_oldest = 1'b1;
    port_policy = 0;
    recover_percent = 0;
    withdraw_percent = 0;
    commit_bound = 6000;
    forced_recover = NEVER;
    last_flush_seq = -1;
    last_flush_cycle = 0;
    reset_release = 1'b0;
    map_pages();
    tlb_miss_next.delete();
    stream = STREAM_NONE;
    stream_left = 0;
    stream_count = 0;
    stream_mode = 0;
    stream_switch = 0;
    stream_strict = 1'b0;
    for (int i = 0; i < 16; i++)
        stream_pages[i] = 0;
    for (int i = 0; i < 8; i++)
        random_sets[i] = 0;
    random_set_count = 0;
    random_page_count = 0;
    random_store_percent = 40;
    random_misalign_percent = 0;

    reset_l2();
    l2_latency_min = 8;
    l2_latency_max = 30;
    l2_credit_percent = 100;
    l2_credit_hold_until = 0;
    l2_process_held = 1'b0;
    l2_rsp_percent = 100;
    l2_interleave = 1'b1;
    l2_reads_seen = 0;
    l2_writebacks_seen = 0;

    axi_next_id = 0;
    axi_aw_sent = 1'b0;
    axi_w_sent = 1'b0;
    axi_ar_sent = 1'b0;
    axi_prev_bvalid = 1'b0;
    axi_prev_bready = 1'b0;
    axi_prev_rvalid = 1'b0;
    axi_prev_rready = 1'b0;
    axi_reset_cycles = 0;
    phase_running = 0;
    axi_reset_request = 1'b0;
    axi_release_request = 1'b0;
    axi_since_reset = 0;

    core_in_reset = 1'b0;
    walk_start = -1;
    walk_checked = 1'b1;
    sq_depth_seen = 0;
    for (int p = 0; p < 4; p++)
        first_ready[p] = -1;

    count_loads_done = 0;
    count_sq_free = 0;
    count_flushes = 0;
    count_fill_errors = 0;
    count_drops = 0;
    count_live_loads_done = 0;
    count_recoveries = 0;
    count_replays = 0;
    count_faults = 0;
    base_loads = 0;
    base_commits = 0;
    base_flushes = 0;
    base_misses = 0;
    base_evictions = 0;
    base_fill_errors = 0;
    base_drops = 0;

    // inputs at power-on
    n_rst_n = 1'b0;
    n_axil_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 12'h0;
    for (int p = 0; p < 2; p++) begin
        n_ld_valid[p] = 1'b0;
        n_ld_base[p] = 64'h0;
        n_ld_offset[p] = 64'h0;
        n_ld_pc[p] = 64'h0;
        n_ld_lq_idx[p] = 5'd0;
        n_ld_rob_tag[p] = 8'd0;
        n_ld_size[p] = 2'd0;
        n_ld_signed[p] = 1'b0;
    end
    n_sta_valid = 1'b0;
    n_sta_base = 64'h0;
    n_sta_offset = 64'h0;
    n_sta_pc = 64'h0;
    n_sta_sq_idx = 5'd0;
    n_sta_rob_tag = 8'd0;
    n_sta_size = 2'd0;
    n_std_valid = 1'b0;
    n_std_sq_idx = 5'd0;
    n_std_data = 64'h0;
    n_alloc_valid = 2'b00;
    n_alloc_store = 2'b00;
    n_retire_loads = 2'd0;
    n_retire_stores = 2'd0;
    n_recover_valid = 1'b0;
    n_recover_lq_tail = 6'd0;
    n_recover_sq_tail = 6'd0;
    for (int l = 0; l < 3; l++) begin
        n_tlb_hit[l] = 1'b0;
        n_tlb_fault[l] = 1'b0;
        n_tlb_ppn[l] = 32'h0;
    end
    n_l2_req_credit = 1'b0;
    n_l2_rsp_valid = 1'b0;
    n_l2_rsp_id = 2'd0;
    n_l2_rsp_beat = 2'd0;
    n_l2_rsp_data = 128'h0;
    n_l2_rsp_error = 1'b0;
    n_awvalid = 1'b0;
    n_awaddr = 12'h0;
    n_wvalid = 1'b0;
    n_wdata = 32'h0;
    n_wstrb = 4'h0;
    n_bready = 1'b0;
    n_arvalid = 1'b0;
    n_araddr = 12'h0;
    n_rready = 1'b0;
    apply_inputs();
    reference.reset_counters();
endtask

// the first accesses are allocated in cycle 0 and presented until ready rises
int first_loads [2];
int first_store;
int first_axi;

task automatic first_accesses_start();
    first_loads[0] = load(1, 8 * 2, 2'd3);
    first_loads[1] = load(1, 8 * 3, 2'd2, 1'b1);
    first_store = store(2, 64 * 5 + 16, 2'd3);
    prog[first_loads[0]].port = 0;
    prog[first_loads[1]].port = 1;
    first_axi = axi_push(1'b0, REG_CTRL, 32'h0, 4'h0, 0, 32'h0, 32'h0);
endtask

task automatic first_accesses_check();
    wait_retired(first_store, 2000);
    axi_wait(first_axi);
    for (int i = 0; i < 2; i++)
        if (prog[first_loads[i]].issue_cycle != walk_start + first_ready[i])
            fail($sformatf("first load on pipe %0d accepted in cycle %0d, ready rose in cycle %0d",
                           i, prog[first_loads[i]].issue_cycle, walk_start + first_ready[i]));
    if (prog[first_store].alloc_cycle != grant_cycle + 2 || prog[first_store].issue_cycle != grant_cycle + 3)
        fail($sformatf("first store allocated in cycle %0d and accepted in cycle %0d, store credits granted in cycle %0d",
                       prog[first_store].alloc_cycle, prog[first_store].issue_cycle, grant_cycle));
    if (prog[first_loads[0]].alloc_cycle != walk_start)
        fail("first accesses not allocated in cycle 0");
endtask

task automatic release_core_reset();
    reset_release = 1'b1;
    while (!rst_n)
        step();
endtask

task automatic power_on();
    n_rst_n = 1'b0;
    n_axil_rst_n = 1'b0;
    run(15);
    first_accesses_start();
    axi_result_done[first_axi] = 1'b0;
    axi_writes.delete();
    axi_reads.delete();
    first_axi = axi_push(1'b0, REG_CTRL, 32'h0, 4'h0, 0, 32'h0000_0100, 32'hFFFF_FFFF);
    release_core_reset();
    run(6);
    axi_release_request = 1'b1;
    first_accesses_check();
endtask

// helpers for directed cases

task automatic expect_not_done(input int seq, input int cycles, input string what);
    repeat (cycles) begin
        step();
        if (prog[seq].done)
            fail($sformatf("%s: operation %0d completed early", what, seq));
    end
endtask

task automatic expect_flushes(input int flushes_before, input int expected, input string what);
    if (count_flushes - flushes_before != expected)
        fail($sformatf("%s: %0d flushes, expected %0d", what, count_flushes - flushes_before, expected));
endtask

task automatic fill_set(input int set, input int first_page, input int dirty);
    for (int page = first_page; page < first_page + 8; page++) begin
        if (page - first_page < dirty)
            void'(store(page, set * 64 + 8 * (page % 8), 2'd3));
        else
            void'(load(page, set * 64 + 8 * (page % 8), 2'd3));
    end
    wait_quiet();
endtask

// the store's address is held back until released
function automatic int held_store(input int page, input int offset, input logic [1:0] size = 2'd3);
    int seq;
    seq = store(page, offset, size);
    prog[seq].issue_after = NEVER;
    return seq;
endfunction

task automatic test_workload();
    int start;
    int first;
    int loads_at;
    int free_at;
    int load_commit;
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;

    // warm every line of the measured phases, so they hit
    for (int set = 0; set < 16; set++)
        void'(load(3, set * 64));
    void'(load(6, 40 * 64));
    wait_quiet();

    // load lines fill way 0 of their sets and store lines way 1, so a commit never claims the way a load hits
    for (int set = 16; set < 32; set++)
        void'(load(4, set * 64));
    wait_quiet();
    for (int set = 16; set < 32; set++)
        void'(load(5, set * 64));
    wait_quiet();

    // isolated narrow stores in one way and one half
    stream_pages[0] = 6;
    stream_count = 0;
    stream_left = 500;
    stream = STREAM_NARROW;
    run(150);
    free_at = count_sq_free;
    start = cycle;
    run(600);
    $display("FIGURE narrow_store_per_kcycle %0d", (count_sq_free - free_at) * 1000 / (cycle - start));
    wait_quiet();

    // two hitting loads a cycle in opposite halves
    stream_strict = 1'b1;
    stream_pages[0] = 3;
    stream_count = 0;
    stream_left = 2800;
    stream = STREAM_DUAL;
    run(200);
    busy_start = $realtime;
    loads_at = count_live_loads_done;
    start = cycle;
    run(1000);
    $display("FIGURE dual_load_per_kcycle %0d", (count_live_loads_done - loads_at) * 1000 / (cycle - start));
    while (stream_left > 0)
        step();

    // loads with 8-byte stores and merged pairs, first in opposite halves, then in one half
    stream_pages[0] = 4;
    stream_pages[1] = 5;
    stream_count = 0;
    stream_mode = 0;
    stream_switch = 601;
    stream_left = 1200;
    stream = STREAM_LOAD_COMMIT;
    while (stream_left > 0)
        step();
    wait_quiet();

    // a store and a load allocated every cycle, in opposite halves, measured after 500 cycles of run-in
    stream_count = 0;
    stream_left = NEVER;
    stream = STREAM_STORE_LOAD;
    first = prog.size();
    run(500);
    loads_at = count_live_loads_done;
    free_at = count_sq_free;
    start = cycle;
    run(1000);
    load_commit = (count_live_loads_done - loads_at + count_sq_free - free_at) * 1000 / (cycle - start);
    busy_end = $realtime;
    stream_left = 0;
    $display("FIGURE load_commit_per_kcycle %0d", load_commit);
    for (int i = first; i < next_alloc && prog[i].alloc_cycle < cycle; i++)
        if (prog[i].issue_cycle != prog[i].alloc_cycle + 1 || (prog[i].store && prog[i].data_cycle != prog[i].alloc_cycle + 1))
            fail($sformatf("%s %0d of the store and load stream allocated in cycle %0d, issued in cycle %0d, data in cycle %0d",
                           prog[i].store ? "store" : "load", i, prog[i].alloc_cycle, prog[i].issue_cycle, prog[i].data_cycle));

    // nothing at all for longer than 1,000 cycles
    wait_quiet();
    run(16);
    idle_start = $realtime;
    run(1100);
    idle_end = $realtime;
    $display("FIGURE busy_start_ns %0d", int'(busy_start));
    $display("FIGURE busy_end_ns %0d", int'(busy_end));
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'(idle_end));

    // judged after the windows are printed, so the power check still finds them
    if (load_commit < 2000)
        fail($sformatf("%0d loads and store commits per 1,000 cycles, at least 2,000 required", load_commit));
endtask

// forwarding

task automatic test_forward();
    int s;
    int s2;
    int l;
    int l2;
    int loads [$];
    int forwards_at;
    int waits_at;
    int flushes_at;
    int value;
    logic [31:0] data;

    // full forwarding for every size and offset in the doubleword
    read_counter(REG_FORWARDS, forwards_at);
    s = store(1, 2 * 64 + 8, 2'd3);
    prog[s].hold_retire = 1'b1;
    loads.delete();
    for (int size = 0; size < 4; size++)
        for (int k = 0; k < 8; k += (1 << size)) begin
            l = load(1, 2 * 64 + 8 + k, 2'(size), 1'(k % 3 == 0));
            prog[l].issue_after = cycle + 20;
            prog[l].strict_latency = 1'b1;
            loads.push_back(l);
        end
    foreach (loads[i])
        wait_done(loads[i]);
    prog[s].hold_retire = 1'b0;
    wait_quiet();
    read_counter(REG_FORWARDS, value);
    if (value - forwards_at != loads.size())
        fail($sformatf("forwarding: CNT_FORWARDS rose by %0d for %0d forwarded loads", value - forwards_at, loads.size()));

    // store data missing: the load waits for them
    read_counter(REG_WAITS, waits_at);
    read_counter(REG_FORWARDS, forwards_at);
    s = store(1, 3 * 64, 2'd3);
    prog[s].data_after = NEVER;
    l = load(1, 3 * 64 + 4, 2'd2, 1'b1);
    prog[l].issue_after = cycle + 12;
    wait_accepted(l);
    expect_not_done(l, 30, "load waiting for store data");
    prog[s].data_after = 0;
    wait_quiet();
    read_counter(REG_WAITS, value);
    if (value - waits_at != 1)
        fail($sformatf("no-data wait: CNT_WAITS rose by %0d", value - waits_at));
    read_counter(REG_FORWARDS, value);
    if (value - forwards_at != 1)
        fail($sformatf("no-data wait: CNT_FORWARDS rose by %0d", value - forwards_at));

    // store covers part of the load: the load waits for the commit
    s = store(1, 4 * 64 + 16, 2'd2);
    prog[s].hold_retire = 1'b1;
    l = load(1, 4 * 64 + 16, 2'd3);
    prog[l].issue_after = cycle + 12;
    wait_accepted(l);
    expect_not_done(l, 30, "load waiting for a partial store to commit");
    prog[s].hold_retire = 1'b0;
    wait_quiet();

    // the youngest older store is chosen, a younger one is not
    void'(store(1, 5 * 64, 2'd3));
    void'(store(1, 5 * 64, 2'd3));
    l = load(1, 5 * 64, 2'd3);
    prog[l].issue_after = cycle + 12;
    s = store(1, 5 * 64, 2'd3);
    prog[s].issue_after = cycle + 6;
    l2 = load(1, 5 * 64 + 2, 2'd1, 1'b1);
    prog[l2].issue_after = cycle + 12;
    wait_quiet();

    // an older full store behind a younger partial one: the partial one decides
    void'(store(1, 6 * 64, 2'd3));
    void'(store(1, 6 * 64 + 2, 2'd1));
    l = load(1, 6 * 64 + 2, 2'd1);
    prog[l].issue_after = cycle + 12;
    l2 = load(1, 6 * 64, 2'd2);
    prog[l2].issue_after = cycle + 12;
    wait_quiet();

    // data before address
    s = store(1, 7 * 64 + 24, 2'd3);
    prog[s].issue_after = cycle + 15;
    l = load(1, 7 * 64 + 24, 2'd0, 1'b1);
    prog[l].issue_after = cycle + 24;
    wait_quiet();

    // older store of unknown address under each predictor mode
    for (int mode = 0; mode < 4; mode++) begin
        set_mode(mode);
        void'(load(2, 9 * 64 + 8 * mode + 32, 2'd3));
        void'(load(2, 10 * 64 + 8 * mode + 32, 2'd3));
        wait_quiet();
        flushes_at = count_flushes;
        s = held_store(2, 8 * 64 + 8 * mode);
        l = load(2, 9 * 64 + 8 * mode, 2'd3, 1'b0, 64'h0000_4000_0100_0000 + 64'(mode * 64));
        wait_accepted(l);
        run(20);
        if (mode == 1 && prog[l].done)
            fail("always-wait mode: load passed an unknown store address");
        if (mode != 1 && !prog[l].done)
            fail($sformatf("mode %0d: load did not pass an unknown store address", mode));
        prog[s].issue_after = 0;
        wait_quiet();
        expect_flushes(flushes_at, 0, "unknown address, no alias");

        s = held_store(2, 10 * 64 + 8 * mode);
        l = load(2, 10 * 64 + 8 * mode, 2'd3, 1'b0, 64'h0000_4000_0100_0800 + 64'(mode * 64));
        wait_accepted(l);
        run(20);
        prog[s].issue_after = 0;
        wait_quiet();
        expect_flushes(flushes_at, mode == 1 ? 0 : 1, "unknown address with an alias");
    end
    set_mode(0);

    // byte stores to consecutive addresses, retired two a cycle and then one a cycle
    for (int round = 0; round < 4; round++) begin
        for (int k = 0; k < 8; k++) begin
            s = store(1, 11 * 64 + 8 * round + k, 2'd0);
            if (round < 2)
                prog[s].hold_retire = k == 0;
        end
        if (round < 2) begin
            run(30);
            prog[s - 7].hold_retire = 1'b0;
        end
        l = load(1, 11 * 64 + 8 * round, 2'd3);
        prog[l].issue_after = cycle + 60;
        wait_quiet();
    end

    // halfword stores into one doubleword and a load right behind them
    for (int k = 0; k < 4; k++)
        void'(store(1, 12 * 64 + 2 * k, 2'd1));
    void'(load(1, 12 * 64, 2'd3));
    wait_quiet();

    // forwarding from every store-queue entry on both pipes, four rounds each so that every data bit is seen set
    void'(load(1, 13 * 64, 2'd3));
    wait_quiet();
    read_counter(REG_FORWARDS, forwards_at);
    for (int i = 0; i < 8 * sq_depth; i++) begin
        s = store(1, 13 * 64 + 8 * (i % 8), 2'd3);
        prog[s].hold_retire = 1'b1;
        l = load(1, 13 * 64 + 8 * (i % 8), 2'd3, 1'(i % 2));
        prog[l].port = i / (4 * sq_depth);
        prog[l].issue_after = cycle + 12;
        prog[l].strict_latency = 1'b1;
        wait_done(l);
        prog[s].hold_retire = 1'b0;
    end
    wait_quiet();
    read_counter(REG_FORWARDS, value);
    if (value - forwards_at != 8 * sq_depth)
        fail($sformatf("forwarding from every entry: CNT_FORWARDS rose by %0d for %0d loads", value - forwards_at, 8 * sq_depth));
endtask

// violations and training

task automatic align_load_queue(input int index);
    int count;
    count = (index - int'(lq_tail[4:0]) + LQ_DEPTH) % LQ_DEPTH;
    for (int k = 0; k < count; k++)
        void'(load(1, 16, 2'd3, 1'b0, 64'h0000_4000_0600_0000));
    wait_quiet();
endtask

task automatic violation_case(input int page, input int offset, input logic [63:0] pc, input bit expect_pass,
                              input bit alias_store, input string what, input int lq_index = -1);
    int s;
    int l;
    int flushes_at;
    void'(load(page, offset + 8, 2'd3));
    wait_quiet();
    if (lq_index >= 0)
        align_load_queue(lq_index);
    flushes_at = count_flushes;
    s = held_store(page, alias_store ? offset : offset + 8);
    l = load(page, offset, 2'd3, 1'b0, pc);
    wait_accepted(l);
    run(24);
    if (expect_pass != prog[l].done)
        fail($sformatf("%s: load %s the unknown store", what, prog[l].done ? "passed" : "waited for"));
    prog[s].issue_after = 0;
    wait_quiet();
    expect_flushes(flushes_at, expect_pass && alias_store, what);
endtask

task automatic test_violation();
    int seqs [$];
    int s;
    int s2;
    int l;
    int l2;
    int flushes_at;
    logic [63:0] pc_a;
    logic [63:0] pc_b;

    set_mode(0);

    // store at the ROB head, younger aliasing load completed and ready to retire
    flushes_at = count_flushes;
    s = held_store(3, 2 * 64);
    l = load(3, 2 * 64 + 4, 2'd2, 1'b0, 64'h0000_4000_0200_0000);
    wait_done(l);
    run(5);
    prog[s].issue_after = 0;
    wait_quiet();
    expect_flushes(flushes_at, 1, "store at the ROB head");
    if (last_flush_seq != l)
        fail("store at the ROB head: flush did not name the aliasing load");
    if (prog[s].retire_cycle != last_flush_cycle + 2)
        fail("store at the ROB head: not retired in the cycle that acted on its flush");

    // two aliasing loads: the oldest is named
    flushes_at = count_flushes;
    s = held_store(3, 3 * 64);
    l = load(3, 3 * 64, 2'd1, 1'b0, 64'h0000_4000_0200_0100);
    l2 = load(3, 3 * 64 + 4, 2'd2, 1'b0, 64'h0000_4000_0200_0200);
    wait_done(l2);
    run(4);
    prog[s].issue_after = 0;
    wait_quiet();
    expect_flushes(flushes_at, 1, "two aliasing loads");
    if (last_flush_seq != l)
        fail("two aliasing loads: flush did not name the older one");

    // a load that forwarded from a younger store is not flagged
    flushes_at = count_flushes;
    s = held_store(3, 4 * 64);
    s2 = store(3, 4 * 64, 2'd3);
    l = load(3, 4 * 64, 2'd3, 1'b0, 64'h0000_4000_0200_0300);
    prog[l].issue_after = cycle + 14;
    wait_done(l);
    run(4);
    prog[s].issue_after = 0;
    wait_quiet();
    expect_flushes(flushes_at, 0, "forwarded from a younger store");

    // parked on a miss, the load is not completed when the store resolves
    flushes_at = count_flushes;
    l2_latency_next[{page_ppn[3], 6'd5}] = 90;
    s = held_store(3, 5 * 64 + 8);
    l = load(3, 5 * 64 + 8, 2'd3, 1'b0, 64'h0000_4000_0200_0400);
    wait_accepted(l);
    run(25);
    if (prog[l].done)
        fail("parked miss: load completed before its fill");
    prog[s].issue_after = 0;
    wait_quiet();
    expect_flushes(flushes_at, 0, "load parked on a miss");

    // parked on an older store's data, the load is not completed either
    flushes_at = count_flushes;
    s2 = store(3, 6 * 64, 2'd3);
    prog[s2].data_after = NEVER;
    s = held_store(3, 6 * 64);
    l = load(3, 6 * 64, 2'd3, 1'b0, 64'h0000_4000_0200_0500);
    prog[l].issue_after = cycle + 12;
    wait_accepted(l);
    run(20);
    prog[s].issue_after = 0;
    run(20);
    prog[s2].data_after = 0;
    wait_quiet();
    expect_flushes(flushes_at, 0, "load parked on store data");

    // training of one PC: a violation, a held load, two releases and a pass
    pc_a = 64'h0000_4000_0300_0040;
    violation_case(3, 7 * 64, pc_a, 1, 1, "fresh counter");
    violation_case(3, 8 * 64, pc_a, 0, 1, "counter 0, alias");
    violation_case(3, 9 * 64, pc_a, 0, 0, "counter 0, no alias");
    violation_case(3, 10 * 64, pc_a, 0, 0, "counter 1, no alias");
    violation_case(3, 11 * 64, pc_a, 1, 1, "counter 2 again");

    // two PCs of one predictor word trained in consecutive cycles
    pc_a = 64'h0000_4000_0300_0400;
    pc_b = pc_a + 64'd4;
    flushes_at = count_flushes;
    s = held_store(3, 12 * 64);
    s2 = held_store(3, 13 * 64);
    l2 = load(3, 13 * 64, 2'd3, 1'b0, pc_b);
    l = load(3, 12 * 64, 2'd3, 1'b0, pc_a);
    wait_done(l);
    wait_done(l2);
    prog[s2].issue_after = cycle + 1;
    prog[s].issue_after = cycle + 2;
    wait_quiet();
    if (count_flushes - flushes_at < 1)
        fail("one predictor word: no flush");
    if (reference.counter_of(pc_a) != 2'd0 || reference.counter_of(pc_b) != 2'd0)
        fail("one predictor word: both loads were not flagged");
    violation_case(3, 14 * 64, pc_a, 0, 1, "first PC of the word after both trained");
    violation_case(3, 15 * 64, pc_b, 0, 1, "second PC of the word after both trained");

    // six violations in six cycles, more than the training queue holds
    seqs.delete();
    for (int i = 0; i < 6; i++)
        seqs.push_back(held_store(4, (20 + i) * 64));
    for (int i = 5; i >= 0; i--)
        void'(load(4, (20 + i) * 64, 2'd3, 1'b0, 64'h0000_4000_0400_2800 + 64'(i * 8)));
    run(80);
    for (int i = 0; i < 6; i++)
        prog[seqs[i]].issue_after = cycle + 1 + i;
    wait_quiet();

    // a load accepted with the store address, so its S4 meets A4, on both pipes and every load-queue index
    for (int i = 0; i < 2 * LQ_DEPTH; i++)
        void'(load(6, i * 64 + 8, 2'd3));
    wait_quiet();
    for (int i = 0; i < 2 * LQ_DEPTH; i++) begin
        align_load_queue(i % LQ_DEPTH);
        flushes_at = count_flushes;
        s = held_store(6, i * 64 + 8, 2'd2);
        l = load(6, i * 64 + 8, 2'd3, 1'b0, 64'h0000_4000_0500_2000 + 64'(4 * i));
        prog[l].port = i / LQ_DEPTH;
        prog[l].issue_after = NEVER;
        run(4);
        prog[s].issue_after = cycle + 2;
        prog[l].issue_after = cycle + 2;
        wait_quiet();
        if (prog[l].lq_before[4:0] != 5'(i % LQ_DEPTH))
            fail($sformatf("same-cycle check: load %0d has lq index %0d, expected %0d", l, prog[l].lq_before[4:0], i % LQ_DEPTH));
        expect_flushes(flushes_at, 1, $sformatf("load S4 with store A4, pipe %0d, lq index %0d", i / LQ_DEPTH, i % LQ_DEPTH));
        if (last_flush_seq != l)
            fail($sformatf("load S4 with store A4, pipe %0d, lq index %0d: flush names %0d", i / LQ_DEPTH, i % LQ_DEPTH, last_flush_seq));
    end

    // a load held by its counter at every load-queue index, each hold trained up by one
    pc_a = 64'h0000_4000_0500_3000;
    for (int round = 0; round < LQ_DEPTH / 2; round++) begin
        violation_case(5, (3 * round) * 64, pc_a, 1, 1, $sformatf("held loads, round %0d, counter 2", round));
        violation_case(5, (3 * round + 1) * 64, pc_a, 0, 0, $sformatf("held load at lq index %0d", 2 * round), 2 * round);
        violation_case(5, (3 * round + 2) * 64, pc_a, 0, 0, $sformatf("held load at lq index %0d", 2 * round + 1), 2 * round + 1);
    end
    violation_case(5, 40 * 64, pc_a, 1, 0, "held loads, counter 2 after the last round");

    // clean miss replays at every load-queue index, not held, so the counter stays at 1
    pc_b = 64'h0000_4000_0500_3400;
    for (int index = 0; index < LQ_DEPTH; index++) begin
        violation_case(9, index * 64, pc_b, 1, 1, $sformatf("miss replay at lq index %0d, counter 2", index));
        violation_case(10, index * 64, pc_b, 0, 0, $sformatf("miss replay at lq index %0d, counter 0", index));
        align_load_queue(index);
        l = load(8, index * 64 + 8, 2'd3, 1'b0, pc_b);
        wait_quiet();
        if (prog[l].lq_before[4:0] != 5'(index))
            fail($sformatf("miss replay: load %0d has lq index %0d, expected %0d", l, prog[l].lq_before[4:0], index));
        violation_case(11, index * 64, pc_b, 0, 0, $sformatf("counter 1 after a miss replay at lq index %0d", index));
    end
endtask

// misses, victims and the credit link

// tree pseudo-LRU of one set, node n pointing to the child that holds the next victim
function automatic void lru_touch(inout bit [6:0] tree, input int way);
    int node;
    int bit_value;
    node = 0;
    for (int level = 2; level >= 0; level--) begin
        bit_value = (way >> level) & 1;
        tree[node] = ~bit_value[0];
        node = 2 * node + 1 + bit_value;
    end
endfunction

function automatic int lru_victim(input bit [6:0] tree);
    int node;
    int way;
    node = 0;
    way = 0;
    for (int level = 0; level < 3; level++) begin
        way = 2 * way + int'(tree[node]);
        node = 2 * node + 1 + int'(tree[node]);
    end
    return way;
endfunction

// every way dirty, so each new line writes back the way that the bench expects as victim
task automatic lru_case(input int set);
    int way_page [8];
    bit [6:0] tree;
    bit in_set;
    int way;
    int page;
    int next_page;
    int wb_at;

    tree = 7'h0;
    for (way = 0; way < 8; way++) begin
        void'(store(1 + way, set * 64 + 8 * way, 2'd3));
        wait_quiet();
        way_page[way] = 1 + way;
        lru_touch(tree, way);
    end

    next_page = 9;
    for (int round = 0; round < 32; round++) begin
        for (int k = 0; k < 1 + round % 4; k++) begin
            way = $urandom_range(7, 0);
            void'(load(way_page[way], set * 64 + 8 * k, 2'd3));
            wait_quiet();
            lru_touch(tree, way);
        end

        do begin
            page = next_page;
            next_page = next_page % 13 + 1;
            in_set = 1'b0;
            for (int w = 0; w < 8; w++)
                if (way_page[w] == page)
                    in_set = 1'b1;
        end while (in_set);

        way = lru_victim(tree);
        wb_at = l2_wb_lines.size();
        void'(store(page, set * 64 + 8 * (round % 8), 2'd3));
        wait_quiet();
        if (l2_wb_lines.size() != wb_at + 1)
            fail($sformatf("pseudo-LRU round %0d: %0d writebacks for one new line", round, l2_wb_lines.size() - wb_at));
        if (l2_wb_lines[wb_at] != {page_ppn[way_page[way]], 6'(set)})
            fail($sformatf("pseudo-LRU round %0d: line %h written back, expected way %0d (line %h)",
                           round, l2_wb_lines[wb_at], way, {page_ppn[way_page[way]], 6'(set)}));
        way_page[way] = page;
        lru_touch(tree, way);
    end
endtask

// CE1 with the victim in miss entry victim_entry and the line's own miss in the lower later_entry
task automatic writeback_order_case(input int set, input int victim_entry, input int later_entry, inout int spare);
    logic [43:6] line;
    int page;
    int early_set;
    int spare_sets [3];
    spare_sets = '{23, 29, 31};

    fill_set(set, 1, 8);
    l2_process_held = 1'b1;
    l2_credit_hold_until = NEVER;

    // clean misses take the entries below the victim, those below later_entry stay busy
    for (int entry = 0; entry < victim_entry; entry++) begin
        page = 9 + spare % 5;
        early_set = spare_sets[spare / 5];
        spare++;
        line = {page_ppn[page], 6'(early_set)};
        l2_latency_next[line] = entry < later_entry ? 160 : 12;
        void'(load(page, early_set * 64 + 8 * entry, 2'd3));
        run(10);
    end

    // the dirty victim's writeback cannot finish without credits
    void'(load(9, set * 64, 2'd3));
    run(50);
    for (int page = 1; page < 9; page++)
        void'(load(page, set * 64 + 8 * (page % 8), 2'd3));
    run(40);
    l2_credit_hold_until = 0;
    wait_quiet();
    l2_process_held = 1'b0;
endtask

task automatic test_miss();
    int reads_at;
    int writebacks_at;
    int l;
    int s;
    int race_set;
    int spare;
    logic [43:6] line;

    // victim choice by the tree pseudo-LRU
    lru_case(24);
    lru_case(40);

    // a line's miss waiting for its writeback in an earlier entry, for each pair of entries
    spare = 0;
    writeback_order_case(21, 1, 0, spare);
    writeback_order_case(22, 2, 0, spare);
    writeback_order_case(25, 2, 1, spare);
    writeback_order_case(26, 3, 0, spare);
    writeback_order_case(27, 3, 1, spare);
    writeback_order_case(28, 3, 2, spare);

    // dirty victims written back, then read again
    fill_set(20, 1, 8);
    writebacks_at = l2_writebacks_seen;
    for (int page = 9; page < 13; page++)
        void'(load(page, 20 * 64));
    wait_quiet();
    if (l2_writebacks_seen - writebacks_at != 4)
        fail($sformatf("four dirty victims gave %0d writebacks", l2_writebacks_seen - writebacks_at));
    for (int page = 1; page < 9; page++)
        void'(load(page, 20 * 64 + 8 * (page % 8)));
    wait_quiet();

    // request credits withheld, responses slow
    l2_credit_hold_until = cycle + 150;
    l2_rsp_percent = 30;
    for (int set = 0; set < 8; set++)
        void'(load(9, set * 64 + 8));
    for (int set = 0; set < 4; set++)
        void'(store(10, set * 64));
    run(120);
    if (l2_lsu_credits != 0)
        fail("credit starvation: the LSU did not use its four request credits");
    wait_quiet();
    l2_rsp_percent = 100;

    // two loads a cycle entering new lines together
    reads_at = l2_reads_seen;
    stream_pages[0] = 11;
    stream_count = 0;
    stream_left = 256;
    stream = STREAM_DUAL;
    wait_stream();
    wait_quiet();
    if (l2_reads_seen - reads_at != 16)
        fail($sformatf("dual-load stream over 16 new lines made %0d reads", l2_reads_seen - reads_at));

    // load and commit missing on one line, swept over their relative timing
    for (int k = 0; k < 14; k++) begin
        reads_at = l2_reads_seen;
        s = store(0, (40 + k) * 64 + 8);
        l = load(0, (40 + k) * 64 + 48, 2'd3);
        prog[l].issue_after = cycle + 6 + k;
        wait_quiet();
        if (l2_reads_seen - reads_at != 1)
            fail($sformatf("load and commit miss on one line (offset %0d) made %0d reads", k, l2_reads_seen - reads_at));
    end

    // a second access to a line around the end of its fill, swept over the fill's last cycles
    for (int k = 0; k < 24; k++) begin
        l2_latency_next[{page_ppn[2 + k / 12], 6'(8 + k % 12)}] = 16;
        l = load(2 + k / 12, (8 + k % 12) * 64, 2'd3);
        prog[l].port = k % 2;
        reads_at = l2_reads_seen;
        if (k % 3 == 2) begin
            s = store(2 + k / 12, (8 + k % 12) * 64 + 40, 2'd3);
            prog[s].issue_after = cycle + 14 + k % 12;
        end else begin
            l = load(2 + k / 12, (8 + k % 12) * 64 + 24 + 8 * (k % 2), 2'd3);
            prog[l].issue_after = cycle + 16 + k % 12;
        end
        wait_quiet();
        if (l2_reads_seen - reads_at != 1)
            fail($sformatf("second access around the end of a fill (case %0d) made %0d reads", k, l2_reads_seen - reads_at));
    end

    // a run of stores to one cold line, the first one's miss filling it for the rest
    for (int k = 0; k < 12; k++) begin
        reads_at = l2_reads_seen;
        for (int i = 0; i < 2 + k % 5; i++)
            void'(store(4 + k / 6, (44 + k % 6) * 64 + 8 * i + (k % 2) * 2 * (k % 3), k % 2 ? 2'd1 : 2'd3));
        wait_quiet();
        if (l2_reads_seen - reads_at != 1)
            fail($sformatf("stores to one cold line (case %0d) made %0d reads", k, l2_reads_seen - reads_at));
        for (int i = 0; i < 2 + k % 5; i++)
            void'(load(4 + k / 6, (44 + k % 6) * 64 + 8 * i, 2'd3));
        wait_quiet();
    end

    // a commit missing on a line in every cycle around the end of its fill
    for (int d = 0; d < 20; d++) begin
        line = {page_ppn[7], 6'(d)};
        l2_latency_next[line] = 16;
        reads_at = l2_reads_seen;
        void'(load(7, d * 64 + 8, 2'd3));
        s = store(7, d * 64 + 48, d % 2 ? 2'd3 : 2'd2);
        prog[s].issue_after = cycle + 10 + d;
        wait_quiet();
        if (l2_reads_seen - reads_at != 1)
            fail($sformatf("commit miss %0d cycles after a load miss on one line made %0d reads", 10 + d, l2_reads_seen - reads_at));
        void'(load(7, d * 64 + 48, 2'd3));
        wait_quiet();
    end

    // a commit to a filling line held in C2 while more fill beats follow, swept over its start
    l2_interleave = 1'b0;
    for (int d = 0; d < 16; d++) begin
        line = {page_ppn[13], 6'(44 + d)};
        l2_latency_next[line] = 16;
        l2_latency_next[{page_ppn[10], 6'(44 + d)}] = 16;
        l2_latency_next[{page_ppn[11], 6'(44 + d)}] = 16;
        l2_latency_next[{page_ppn[2], 6'(44 + d)}] = 16;
        reads_at = l2_line_reads.exists(line) ? l2_line_reads[line] : 0;
        void'(load(13, (44 + d) * 64 + 8, 2'd3));
        void'(load(10, (44 + d) * 64 + 8, 2'd3));
        void'(load(11, (44 + d) * 64 + 8, 2'd3));
        void'(load(2, (44 + d) * 64 + 8, 2'd3));
        s = store(13, (44 + d) * 64 + 40, 2'd3);
        prog[s].issue_after = cycle + 6 + d;
        wait_quiet();
        if (l2_line_reads[line] - reads_at != 1)
            fail($sformatf("commit held in C2 across a fill (start %0d): %0d reads of the line", d, l2_line_reads[line] - reads_at));
        void'(load(13, (44 + d) * 64 + 40, 2'd3));
        wait_quiet();
    end
    l2_interleave = 1'b1;

    // two misses pending in one set
    fill_set(30, 1, 2);
    l2_latency_next[{page_ppn[9], 6'd30}] = 40;
    l2_latency_next[{page_ppn[10], 6'd30}] = 45;
    l = load(9, 30 * 64, 2'd3);
    prog[l].port = 0;
    l = load(10, 30 * 64 + 8, 2'd3);
    prog[l].port = 1;
    wait_quiet();
    reads_at = l2_reads_seen;
    void'(load(9, 30 * 64 + 16, 2'd3));
    void'(load(10, 30 * 64 + 24, 2'd3));
    wait_quiet();
    if (l2_reads_seen != reads_at)
        fail("two pending misses in one set: a filled line missed again");
    for (int page = 1; page < 9; page++)
        void'(load(page, 30 * 64 + 8 * (page % 8)));
    wait_quiet();

    // two fills of one set ending close together, with stores joining them, swept over their distance
    for (int d = 0; d < 8; d++) begin
        fill_set(32 + d, 1, 4);
        l2_latency_next[{page_ppn[9], 6'(32 + d)}] = 20;
        l2_latency_next[{page_ppn[10], 6'(32 + d)}] = 20 + d;
        l = load(9, (32 + d) * 64, 2'd3);
        prog[l].port = 0;
        l = load(10, (32 + d) * 64 + 8, 2'd3);
        prog[l].port = 1;
        void'(store(9, (32 + d) * 64 + 16, 2'd3));
        void'(store(10, (32 + d) * 64 + 24, 2'd3));
        wait_quiet();
        reads_at = l2_reads_seen;
        void'(load(9, (32 + d) * 64 + 16, 2'd3));
        void'(load(10, (32 + d) * 64 + 24, 2'd3));
        wait_quiet();
        if (l2_reads_seen != reads_at)
            fail($sformatf("two fills in one set %0d cycles apart: a filled line missed again", d));
    end

    // loads and commits to the victim line while its way refills
    fill_set(50, 1, 4);
    line = {page_ppn[11], 6'd50};
    l2_latency_next[line] = 70;
    void'(load(11, 50 * 64 + 8, 2'd3));
    for (int round = 0; round < 3; round++)
        for (int page = 1; page < 9; page++) begin
            void'(load(page, 50 * 64 + 8 * ((page + round) % 8), 2'd3));
            if ((page + round) % 3 == 0)
                void'(store(page, 50 * 64 + 8 * ((page + round + 1) % 8), 2'(round)));
        end
    wait_quiet();
    for (int page = 1; page < 9; page++)
        void'(load(page, 50 * 64 + 8 * ((page + 1) % 8)));
    void'(load(11, 50 * 64 + 8, 2'd3));
    wait_quiet();

    // more new lines than miss entries at once
    for (int set = 0; set < 12; set++)
        void'(load(13, set * 64 + 8 * (set % 8)));
    wait_quiet();

    // a miss on a dirty victim whose writeback has not left yet
    fill_set(57, 1, 8);
    fill_set(58, 1, 8);
    l2_credit_hold_until = NEVER;
    void'(load(9, 58 * 64));
    while (l2_lsu_credits != 0)
        step();
    void'(load(9, 57 * 64));
    run(20);
    for (int page = 1; page < 9; page++)
        void'(load(page, 57 * 64 + 8 * (page % 8)));
    run(30);
    l2_credit_hold_until = 0;
    wait_quiet();

    // a miss reserving the way that a commit writes in the same cycle, swept over seven cycles
    for (int k = 0; k < 7; k++) begin
        race_set = k < 5 ? 59 + k : 50 + k;
        ordered_fill(race_set, 1);
        s = store(1, race_set * 64 + 8, 2'd3);
        l = load(9, race_set * 64 + 16, 2'd3);
        prog[l].issue_after = cycle + 4 + k;
        wait_quiet();
        void'(load(1, race_set * 64 + 8, 2'd3));
        wait_quiet();
    end

    // a reload of a dirty victim's line against its writeback
    cycle_limit = cycle + 60000;
    reload_race_cases();

    // reads of a set held behind a writeback of another of its lines, in both reservation orders
    set_order_cases();

    // the same for every ordered pair of miss entries, behind a second writeback of the set
    entry_pair_cases();
endtask

// fill the ways of a set in order, one fill at a time, so that the first line is the victim
task automatic ordered_fill(input int set, input int first_page);
    for (int page = first_page; page < first_page + 8; page++) begin
        void'(load(page, set * 64 + 8 * (page % 8)));
        wait_quiet();
    end
endtask

// empty sets filled a way at a time, so page 1 + w sits in way w and the bench knows each tree
bit [6:0] set_tree [64];

task automatic fill_ways_in_order(input int sets [$]);
    for (int way = 0; way < 8; way++) begin
        foreach (sets[i])
            void'(load(1 + way, sets[i] * 64 + 8 * way, 2'd3));
        wait_quiet();
        foreach (sets[i])
            lru_touch(set_tree[sets[i]], way);
    end
endtask

function automatic bit all_done(input int seqs [$]);
    foreach (seqs[i])
        if (!prog[seqs[i]].done)
            return 0;
    return 1;
endfunction

function automatic bit all_sent(input int seqs [$]);
    foreach (seqs[i])
        if (!prog[seqs[i]].data_sent)
            return 0;
    return 1;
endfunction

// hits on pipe 0 to the other ways in this order leave the given way as the pseudo-LRU victim, whatever the tree held
task automatic make_victim(input int set, input int way, input bit touch_way);
    int l;
    for (int k = touch_way ? 0 : 1; k < 8; k++) begin
        l = load(1 + (way ^ k), set * 64 + 8 * (way ^ k), 2'd3);
        prog[l].port = 0;
        lru_touch(set_tree[set], way ^ k);
    end
    wait_quiet();
    if (lru_victim(set_tree[set]) != way)
        fail($sformatf("bench: way %0d of set %0d is not the victim after the touches", way, set));
endtask

// a dirty line A evicted by a miss to B, and A accessed again delay cycles after B
// Mode 1 leaves the LSU with no request credit, mode 2 with two, so the writeback beats wait for credits.
task automatic reload_case(input int set, input int way, input int delay, input int mode, input bit by_store,
                           inout int spare, inout int reloads);
    int b;
    int a;
    int primes [$];
    int start;
    int reads_at;
    logic [43:6] line;

    line = {page_ppn[1 + way], 6'(set)};
    void'(store(1 + way, set * 64 + 8, 2'd3));
    wait_quiet();
    lru_touch(set_tree[set], way);
    make_victim(set, way, 1'b0);

    // credits taken by reads of lines elsewhere
    if (mode > 0) begin
        l2_credit_hold_until = NEVER;
        l2_process_held = mode == 1;
        for (int k = 0; k < (mode == 1 ? 4 : 2); k++) begin
            primes.push_back(load(10 + spare % 4, (40 + spare / 4) * 64 + 8 * (spare % 8), 2'd3));
            spare++;
        end
        start = cycle;
        while (l2_lsu_credits != (mode == 1 ? 0 : 2) || (mode == 1 && !all_done(primes))) begin
            if (cycle - start > 500)
                fail($sformatf("bench: credits not used up for the reload case in set %0d", set));
            step();
        end
    end

    reads_at = l2_line_reads.exists(line) ? l2_line_reads[line] : 0;
    b = load(9, set * 64, 2'd3);
    prog[b].port = 0;
    prog[b].issue_after = cycle + 3;
    if (by_store) begin
        a = store(1 + way, set * 64 + 24, 2'd3);
    end else begin
        a = load(1 + way, set * 64 + 8, 2'd3);
        prog[a].port = 1;
    end
    prog[a].issue_after = cycle + 3 + delay;
    if (mode > 0)
        l2_credit_hold_until = cycle + 40;
    wait_quiet();
    l2_process_held = 1'b0;
    if (l2_line_reads.exists(line) && l2_line_reads[line] > reads_at)
        reloads++;
    if (trace)
        $display("%0d reload race set %0d delay %0d mode %0d store %0d: %0d reloads", cycle, set, delay, mode, by_store, reloads);

    void'(load(1 + way, set * 64 + 8, 2'd3));
    void'(load(1 + way, set * 64 + 24, 2'd3));
    wait_quiet();
endtask

// the sweeps start after a core reset, so that every set is empty
task automatic reload_race_cases();
    int sets [$];
    int spare;
    int reloads;
    int index;

    core_reset_with_accesses(10);
    for (int set = 1; set < 36; set++)
        if (set != 5)
            sets.push_back(set);
    fill_ways_in_order(sets);
    spare = 0;
    index = 0;

    // a load of A in each cycle after the miss to B, credits flowing
    reloads = 0;
    for (int delay = 0; delay < 15; delay++) begin
        reload_case(sets[index], index % 8, delay, 0, 1'b0, spare, reloads);
        index++;
    end
    if (reloads == 0)
        fail("bench: no load of a victim line missed during its eviction");

    // a commit to A instead of a load
    reloads = 0;
    for (int delay = 0; delay < 15; delay += 2) begin
        reload_case(sets[index], index % 8, delay, 0, 1'b1, spare, reloads);
        index++;
    end
    if (reloads == 0)
        fail("bench: no commit to a victim line missed during its eviction");

    // request credits starved, with none left and with two left for the four writeback beats
    for (int mode = 1; mode < 3; mode++) begin
        reloads = 0;
        for (int delay = 3; delay < 13; delay += 2) begin
            reload_case(sets[index], index % 8, delay, mode, 1'b0, spare, reloads);
            index++;
        end
        if (reloads == 0)
            fail($sformatf("bench: no load of a victim line missed in credit mode %0d", mode));
    end
endtask

// reads and a writeback of one set

// in a set filled in order, the ways set in dirty made dirty and victim_way made the pseudo-LRU victim
task automatic dirty_ways(input int set, input bit [7:0] dirty, input int victim_way);
    for (int way = 0; way < 8; way++)
        if (dirty[way]) begin
            void'(store(1 + way, set * 64 + 8 * way, 2'd3));
            lru_touch(set_tree[set], way);
        end
    wait_quiet();
    make_victim(set, victim_way, 1'b1);
endtask

// The evicting miss was accepted in cycle accepted and reserved its way in accepted + 6, so a read of read_line on the
// port from accepted + 8 on must follow the last beat of the victim's writeback.
function automatic int check_set_order(input logic [43:6] read_line, input logic [43:6] victim_line, input int read_id,
                                       input int writeback_id, input int accepted, input string what);
    if (!l2_read_at.exists(read_line) || !l2_writeback_at.exists(victim_line) || l2_read_at[read_line] < accepted
        || l2_writeback_at[victim_line] < accepted)
        fail($sformatf("bench: %s: no read of line %h or no writeback of line %h", what, read_line, victim_line));
    if (l2_line_id[read_line] != 2'(read_id) || l2_line_id[victim_line] != 2'(writeback_id))
        fail($sformatf("bench: %s: read with id %0d and writeback with id %0d, expected %0d and %0d", what,
                       l2_line_id[read_line], l2_line_id[victim_line], read_id, writeback_id));
    if (trace)
        $display("%0d %s: eviction accepted in cycle %0d, read in %0d, writeback in %0d to %0d", cycle, what, accepted,
                 l2_read_at[read_line], l2_writeback_at[victim_line], l2_writeback_end[victim_line]);
    if (l2_read_at[read_line] >= accepted + 8 && l2_read_at[read_line] <= l2_writeback_end[victim_line])
        fail($sformatf("%s: read of line %h in cycle %0d, before the last beat of the writeback of line %h in cycle %0d",
                       what, read_line, l2_read_at[read_line], victim_line, l2_writeback_end[victim_line]));
    return l2_read_at[read_line] >= accepted + 8 ? l2_writeback_at[victim_line] : -1;
endfunction

// A read waits in entry 1 for credits, and a later miss of its set into entry 0 evicts dirty way 0. The credits come
// back credit_delay cycles after that miss is accepted, in some cases while the victim is still being read out.
task automatic later_writeback_case(input int set, input int credit_delay, inout int spare, inout int windows);
    int primes [$];
    int a;
    int c;
    int start;
    int writeback_at;
    logic [43:6] line;

    dirty_ways(set, 8'hDF, 5);

    // three credits owed for answered reads, the fourth spent on a slow read in entry 0
    l2_credit_hold_until = NEVER;
    l2_process_held = 1'b1;
    for (int k = 0; k < 4; k++) begin
        line = {page_ppn[2 + spare % 8], 6'(36 + spare / 8)};
        if (k == 3) begin
            start = cycle;
            while (!all_done(primes)) begin
                if (cycle - start > 500)
                    fail("bench: reads for the credits not answered");
                step();
            end
            l2_latency_next[line] = 60;
        end
        primes.push_back(load(2 + spare % 8, (36 + spare / 8) * 64 + 8 * k, 2'd3));
        spare++;
    end
    a = primes[3];
    start = cycle;
    while (l2_lsu_credits != 0) begin
        if (cycle - start > 500)
            fail("bench: request credits not used up");
        step();
    end

    void'(load(9, set * 64, 2'd3));
    wait_done(a);
    c = load(10, set * 64 + 8, 2'd3);
    wait_accepted(c);
    l2_credit_hold_until = prog[c].issue_cycle + credit_delay;
    wait_quiet();
    l2_process_held = 1'b0;
    writeback_at = check_set_order({page_ppn[9], 6'(set)}, {page_ppn[1], 6'(set)}, 1, 0, prog[c].issue_cycle,
                                   $sformatf("writeback reserved after the read (set %0d, credits after %0d)", set, credit_delay));

    // a credit returned in cycle c can carry a request on the port in cycle c + 4
    if (writeback_at > l2_credit_hold_until + 4)
        windows++;
endtask

// A miss into entry 0 evicts dirty way 3, and a miss of another line of the set into entry 1 follows delay cycles
// later, taking clean way 0 while credits flow.
task automatic earlier_writeback_case(input int set, input int delay, inout int windows);
    int b;
    int c;
    int writeback_at;

    dirty_ways(set, 8'hFE, 3);
    c = load(10, set * 64 + 8, 2'd3);
    b = load(9, set * 64, 2'd3);
    prog[b].issue_after = NEVER;
    wait_accepted(c);
    prog[b].issue_after = prog[c].issue_cycle + delay;
    wait_quiet();
    writeback_at = check_set_order({page_ppn[9], 6'(set)}, {page_ppn[4], 6'(set)}, 1, 0, prog[c].issue_cycle,
                                   $sformatf("writeback reserved before the read (set %0d, delay %0d)", set, delay));

    // the read's miss reserved its way in its acceptance cycle + 6, before the writeback's first beat
    if (prog[b].issue_cycle + 8 < writeback_at)
        windows++;
endtask

task automatic set_order_cases();
    int sets [$];
    int spare;
    int windows;

    for (int set = 48; set < 64; set++)
        sets.push_back(set);
    fill_ways_in_order(sets);
    spare = 0;
    windows = 0;
    for (int k = 0; k < 8; k++)
        later_writeback_case(48 + k, 2 + 2 * k, spare, windows);
    if (windows == 0)
        fail("bench: no read was held with credits back before a writeback reserved after it");
    windows = 0;
    for (int k = 0; k < 8; k++)
        earlier_writeback_case(56 + k, 1 + k, windows);
    if (windows == 0)
        fail("bench: no read reserved its way before the first beat of a writeback reserved before it");
endtask

// reads and writebacks of one set in every pair of miss entries

// A held read is answered only when the bench frees its entry, so its miss entry stays busy.
localparam int HELD_LATENCY = 100000;

function automatic string pair_name(input int read_entry, input int writeback_entry, input bit writeback_first, input int set);
    if (writeback_first)
        return $sformatf("read in entry %0d, writeback in entry %0d reserved before it (set %0d)", read_entry, writeback_entry, set);
    return $sformatf("read in entry %0d, writeback in entry %0d reserved after it (set %0d)", read_entry, writeback_entry, set);
endfunction

function automatic bit read_since(input logic [43:6] line, input int start);
    return l2_read_at.exists(line) && l2_read_at[line] >= start;
endfunction

task automatic free_entry(input int seq, input logic [43:6] line);
    bit found;
    found = 1'b0;
    foreach (l2_reads[i])
        if (l2_reads[i].line == line) begin
            l2_reads[i].ready_cycle = cycle;
            found = 1'b1;
        end
    if (!found)
        fail($sformatf("bench: no held read of line %h", line));
    wait_done(seq);
endtask

// Three misses of one set take the entries stalled, then reader and writer in the order that writer_first gives. The
// stalled miss evicts dirty way 5 and keeps the writeback buffer until request credits come back, after the other two
// have reserved. The writer's dirty victim is then read out while the reader's read has credits.
task automatic entry_pair_case(input int set, input int reader, input int writer, input bit writer_first, inout int spare);
    int held [4];
    logic [43:6] held_line [4];
    int miss [4];
    logic [43:6] miss_line [4];
    int order [3];
    int stalled;
    int page;
    int hold_set;
    int start;
    int open_cycles;
    logic [43:6] victim [4];
    string what;

    stalled = 0;
    while (stalled == reader || stalled == writer)
        stalled++;
    victim[stalled] = {page_ppn[6], 6'(set)};
    victim[writer] = {page_ppn[writer_first ? 1 : 2], 6'(set)};
    what = pair_name(reader, writer, writer_first, set);

    // after way 5, the second miss takes way 0 and the third way 1
    dirty_ways(set, writer_first ? 8'h21 : 8'h22, 5);
    start = cycle;

    // every entry busy on a held read, with the four request credits owed
    l2_credit_hold_until = NEVER;
    l2_process_held = 1'b1;
    for (int entry = 0; entry < 4; entry++) begin
        page = spare % 14;
        hold_set = 33 + spare / 14;
        held_line[entry] = {page_ppn[page], 6'(hold_set)};
        l2_latency_next[held_line[entry]] = HELD_LATENCY;
        held[entry] = load(page, hold_set * 64 + 8 * (spare % 8), 2'd3);
        spare++;
        while (!read_since(held_line[entry], start)) begin
            if (cycle - start > 500)
                fail($sformatf("bench: %s: no read for held entry %0d", what, entry));
            step();
        end
        if (l2_line_id[held_line[entry]] != 2'(entry))
            fail($sformatf("bench: %s: held read with id %0d, expected %0d", what, l2_line_id[held_line[entry]], entry));
    end

    // each miss allocates the one entry freed for it
    order = '{stalled, writer_first ? writer : reader, writer_first ? reader : writer};
    foreach (order[k]) begin
        free_entry(held[order[k]], held_line[order[k]]);
        page = order[k] == stalled ? 11 : order[k] == writer ? 10 : 9;
        miss_line[order[k]] = {page_ppn[page], 6'(set)};
        miss[order[k]] = load(page, set * 64 + 8 * (page - 9), 2'd3);
        wait_accepted(miss[order[k]]);
    end
    run(8);

    // credits back, the stalled writeback first, then the writer's victim read out
    l2_credit_hold_until = cycle;
    open_cycles = 0;
    while (!(read_since(miss_line[reader], start) && read_since(miss_line[stalled], start)
             && read_since(miss_line[writer], start))) begin
        if (cycle - start > 1500)
            fail($sformatf("bench: %s: reads not sent", what));
        if (l2_writeback_end.exists(victim[stalled]) && l2_writeback_end[victim[stalled]] >= start && !l2_wb_open
            && (!l2_writeback_at.exists(victim[writer]) || l2_writeback_at[victim[writer]] < start) && l2_lsu_credits > 0)
            open_cycles++;
        step();
    end
    foreach (held[entry])
        if (!prog[held[entry]].done)
            free_entry(held[entry], held_line[entry]);
    wait_quiet();
    l2_process_held = 1'b0;
    if (trace)
        $display("%0d %s: %0d cycles with a credit between the writebacks", cycle, what, open_cycles);

    // the reader's read after both writebacks, the stalled entry's read after the writer's
    void'(check_set_order(miss_line[reader], victim[writer], reader, writer, prog[miss[writer]].issue_cycle, what));
    void'(check_set_order(miss_line[reader], victim[stalled], reader, stalled, prog[miss[stalled]].issue_cycle,
                          pair_name(reader, stalled, 1'b1, set)));
    void'(check_set_order(miss_line[stalled], victim[writer], stalled, writer, prog[miss[writer]].issue_cycle,
                          pair_name(stalled, writer, 1'b0, set)));
    if (prog[miss[reader]].issue_cycle + 6 >= l2_writeback_end[victim[stalled]] || open_cycles < 3)
        fail($sformatf("bench: %s: read reserved too late, or %0d cycles with a credit between the writebacks", what,
                       open_cycles));
endtask

// a core reset first, so that sets 8 to 39 are empty
task automatic entry_pair_cases();
    int sets [$];
    int spare;

    core_reset_with_accesses(10);
    for (int set = 8; set < 32; set++)
        sets.push_back(set);
    fill_ways_in_order(sets);
    spare = 0;
    for (int writer_first = 0; writer_first < 2; writer_first++)
        for (int reader = 0; reader < 4; reader++)
            for (int writer = 0; writer < 4; writer++)
                if (writer != reader)
                    entry_pair_case(sets.pop_front(), reader, writer, 1'(writer_first), spare);
endtask

// store commit

// a clean line A made the victim, a store to A, and a miss to another line of the set delay cycles after the store
task automatic commit_race_case(input int set, input int way, input int delay, input logic [1:0] size, inout int outcome [3]);
    int s;
    int l;
    int reads_at;
    int writebacks_at;
    logic [43:6] line;

    line = {page_ppn[1 + way], 6'(set)};
    make_victim(set, way, 1'b1);
    reads_at = l2_line_reads.exists(line) ? l2_line_reads[line] : 0;
    writebacks_at = l2_wb_lines.size();
    s = store(1 + way, set * 64 + 8 + (size == 2'd3 ? 0 : 2), size);
    prog[s].issue_after = cycle + 3;
    l = load(9, set * 64, 2'd3);
    prog[l].port = delay % 2;
    prog[l].issue_after = cycle + 3 + delay;
    wait_quiet();

    // the store reached the L2, the refilled line or a way that was not the victim
    if (l2_wb_lines.size() > writebacks_at && l2_wb_lines[$] == line)
        outcome[1]++;
    else if (l2_line_reads.exists(line) && l2_line_reads[line] > reads_at)
        outcome[2]++;
    else
        outcome[0]++;
    if (trace)
        $display("%0d commit race set %0d delay %0d size %0d: store at %0d, miss at %0d, %0d kept %0d written back %0d refilled",
                 cycle, set, delay, size, prog[s].issue_cycle, prog[l].issue_cycle, outcome[0], outcome[1], outcome[2]);
    void'(load(1 + way, set * 64 + 8, 2'd3));
    wait_quiet();
endtask

task automatic commit_race_cases();
    int sets [$];
    int index;
    int outcome [3];

    for (int set = 16; set < 64; set++)
        if (set != 45)
            sets.push_back(set);
    fill_ways_in_order(sets);
    index = 0;
    for (int partial = 0; partial < 2; partial++) begin
        outcome = '{0, 0, 0};
        for (int delay = 0; delay < 19; delay++) begin
            commit_race_case(sets[index], index % 8, delay, partial ? 2'd1 : 2'd3, outcome);
            index++;
        end
        if (outcome[1] + outcome[2] == 0 || outcome[0] == 0)
            fail($sformatf("bench: commit race sweep %s: %0d kept, %0d written back, %0d refilled", partial ? "partial" : "full",
                           outcome[0], outcome[1], outcome[2]));
    end
endtask

// a store queue filled to its depth with no commit, then credits returned one at a time
task automatic full_store_queue_case();
    int held [$];
    int extra [$];
    int free_at;
    int start;

    for (int i = 0; i < sq_depth; i++) begin
        held.push_back(store(6, (8 + i / 8) * 64 + 8 * (i % 8), 2'(i % 4)));
        prog[held[i]].hold_retire = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
        extra.push_back(store(6, 12 * 64 + 8 * i + 4, 2'd2));
        prog[extra[i]].hold_retire = 1'b1;
    end
    for (int i = 0; i < 8; i++)
        void'(load(6, 12 * 64 + 8 * i, 2'd3));
    start = cycle;
    while (!all_done(held) || !all_sent(held)) begin
        if (cycle - start > 500)
            fail("full store queue: the stores did not complete");
        step();
    end
    free_at = count_sq_free;
    run(40);
    if (sq_credits != 0 || prog[extra[0]].allocated || count_sq_free != free_at)
        fail($sformatf("full store queue: %0d credits, %0d returned with nothing retired", sq_credits, count_sq_free - free_at));

    // each retirement gives one credit, and the entry goes at once to a store with its address and data
    for (int i = 0; i < 8; i++) begin
        prog[held[i]].hold_retire = 1'b0;
        start = cycle;
        while (!prog[extra[i]].allocated) begin
            if (cycle - start > 200)
                fail($sformatf("full store queue: no credit for store %0d", i));
            step();
        end
        if (count_sq_free - free_at != i + 1)
            fail($sformatf("full store queue: %0d credits for %0d commits", count_sq_free - free_at, i + 1));
        if (prog[extra[i]].sq_before != (prog[held[i]].sq_before ^ 6'h20))
            fail("bench: full store queue out of step");
        run(6);
        if (i < 7 && prog[extra[i + 1]].allocated)
            fail("full store queue: a store was allocated without a credit");
    end
    foreach (held[i])
        prog[held[i]].hold_retire = 1'b0;
    foreach (extra[i])
        prog[extra[i]].hold_retire = 1'b0;
    wait_quiet();
    for (int i = 0; i < sq_depth; i++)
        void'(load(6, (8 + i / 8) * 64 + 8 * (i % 8), 2'd3));
    wait_quiet();
endtask

// A lone store to a resident line, with a load of the same way and half held back so that it reads the array in the
// cycle of the cache write. A narrow store reads the doubleword first and writes it a cycle later.
task automatic lone_store_case(input logic [1:0] size);
    int s;
    int l;
    int alloc;
    int write_cycle;

    void'(load(7, 3 * 64));
    wait_quiet();
    s = store(7, 3 * 64 + 8, size);
    l = load(7, 3 * 64 + 24, 2'd3);
    prog[l].issue_after = NEVER;
    while (!prog[s].allocated)
        step();
    alloc = prog[s].alloc_cycle;
    write_cycle = alloc + (size == 2'd3 ? 13 : 14);
    prog[l].issue_after = write_cycle - 3;
    wait_quiet();

    if (prog[s].issue_cycle != alloc + 1 || prog[s].data_cycle != alloc + 1)
        fail($sformatf("bench: lone store allocated in cycle %0d, address in cycle %0d and data in cycle %0d", alloc,
                       prog[s].issue_cycle, prog[s].data_cycle));
    if (prog[s].done_cycle != alloc + 7 || prog[s].retire_cycle != alloc + 9)
        fail($sformatf("lone %0d-byte store: completion %0d and retirement %0d cycles after allocation, expected 7 and 9",
                       1 << size, prog[s].done_cycle - alloc, prog[s].retire_cycle - alloc));
    if (prog[s].release_cycle != write_cycle + 1)
        fail($sformatf("lone %0d-byte store: credit %0d cycles after retirement, expected %0d", 1 << size,
                       prog[s].release_cycle - prog[s].retire_cycle, write_cycle + 1 - prog[s].retire_cycle));
    if (prog[l].done_cycle - prog[l].issue_cycle == 7)
        fail($sformatf("lone %0d-byte store: a load of its way reading the array in the write cycle completed at t+7", 1 << size));
endtask

task automatic test_commit();
    int s;
    int l;
    int dw;

    lone_store_case(2'd3);
    lone_store_case(2'd2);

    // a commit meeting a miss that picks its way as victim, on sets still empty
    commit_race_cases();
    full_store_queue_case();

    // retired stores drain under two loads a cycle
    for (int set = 0; set < 16; set++) begin
        void'(load(3, set * 64));
        void'(load(5, set * 64 + 8));
    end
    wait_quiet();
    commit_bound = 120;
    for (int i = 0; i < 1200; i++) begin
        if (i % 16 == 15) begin
            void'(store(5, (i / 16 % 16) * 64 + 8 * (i / 256 % 8), 2'd3));
        end else begin
            dw = ((i / 2) % 4) * 2 + (i % 2);
            void'(load(3, ((i / 8) % 16) * 64 + dw * 8, 2'd3));
        end
    end
    wait_quiet();
    commit_bound = 6000;

    // two loads to one half in one cycle: the older goes on, the younger is replayed
    for (int i = 0; i < 8; i++) begin
        s = load(3, i * 64 + 16, 2'd3);
        l = load(3, (i + 8) * 64 + 32, 2'd3);
        prog[s].port = 0;
        prog[l].port = 1;
        prog[s].issue_after = cycle + 4;
        prog[l].issue_after = cycle + 4;
        wait_quiet();
        if (prog[s].issue_cycle == prog[l].issue_cycle) begin
            if (prog[s].done_cycle - prog[s].issue_cycle != 7)
                fail("half conflict: the older load did not complete at t+7");
            if (prog[l].done_cycle - prog[l].issue_cycle <= 7)
                fail("half conflict: the younger load was not replayed");
        end
    end

    // loads hitting the way that a commit is writing, in the same half
    for (int i = 0; i < 96; i++) begin
        if (i % 2 == 0)
            void'(store(5, (i / 16) * 64 + 16 * ((i / 2) % 4), 2'd3));
        else
            void'(load(5, (i / 16) * 64 + 16 * ((i / 2 + 1) % 4), 2'd3));
    end
    wait_quiet();

    // narrow stores to different doublewords, with loads between them
    for (int i = 0; i < 160; i++) begin
        if (i % 5 == 4)
            void'(load(5, (i % 4) * 64 + 8 * ((i / 4) % 8), 2'd3));
        else
            void'(store(5, (i % 4) * 64 + 8 * ((i / 4) % 8) + (i % 3), 2'd0));
    end
    for (int i = 0; i < 80; i++) begin
        s = store(5, 4 * 64 + 8 * (i % 8) + 2 * (i % 4), 2'd1);
        if (i % 7 == 0)
            void'(load(5, 4 * 64 + 8 * ((i + 3) % 8), 2'd3));
    end
    wait_quiet();

    // merged pairs: full, overlapping with the younger bytes winning, and partial
    for (int i = 0; i < 24; i++) begin
        case (i % 4)
            0: begin
                void'(store(6, 5 * 64 + 8 * (i % 8), 2'd2));
                void'(store(6, 5 * 64 + 8 * (i % 8) + 4, 2'd2));
            end
            1: begin
                void'(store(6, 5 * 64 + 8 * (i % 8), 2'd3));
                void'(store(6, 5 * 64 + 8 * (i % 8) + 3, 2'd0));
            end
            2: begin
                void'(store(6, 5 * 64 + 8 * (i % 8) + 2, 2'd1));
                void'(store(6, 5 * 64 + 8 * (i % 8) + 4, 2'd1));
            end
            default: begin
                void'(store(6, 5 * 64 + 8 * (i % 8) + 4, 2'd2));
                void'(store(6, 5 * 64 + 8 * (i % 8), 2'd3));
            end
        endcase
    end
    wait_quiet();

    // stores retired before their data, with loads waiting behind them
    for (int i = 0; i < 6; i++) begin
        s = store(6, 6 * 64 + 8 * i, 2'd3);
        prog[s].data_after = cycle + 40 + 5 * i;
        prog[s].early_retire = 1'b1;
        l = load(6, 6 * 64 + 8 * i, 2'd3);
        prog[l].issue_after = cycle + 10;
    end
    wait_quiet();

    // churn in one set so that commits meet victims reserved under them
    fill_set(45, 1, 0);
    for (int i = 0; i < 240; i++) begin
        if (i % 3 == 2)
            void'(load(1 + (i * 7) % 13, 45 * 64 + 8 * (i % 8), 2'd3));
        else
            void'(store(1 + (i * 5) % 13, 45 * 64 + 8 * ((i + 1) % 8), 2'(i % 4)));
    end
    wait_quiet();
endtask

// recovery

task automatic align_store_queue(input int index);
    int count;
    count = (index - int'(sq_tail[4:0]) + sq_depth) % sq_depth;
    for (int k = 0; k < count; k++)
        void'(store(1, 24, 2'd3));
    wait_quiet();
endtask

// Store X on a wrong path (queue index 5, tag 40) is recovered in stage A0 + stage, and store Y takes its index and
// tag. Data mode 0 sends X's data before its address, 1 with it and 2 never. Mode 3 sends only X's data and recovers
// after them, and Y retires before its own data arrive, so its commit must wait for them.
task automatic squash_store_case(input int stage, input int data_mode, input bit gap, input int set);
    int x;
    int y;
    int load_x;
    int load_y;
    int at;

    void'(load(3, set * 64));
    wait_quiet();
    align_store_queue(5);
    next_tag = 8'd40;
    at = cycle + 6;
    x = store(3, set * 64, 2'd3);
    prog[x].wrong_path = 1'b1;
    prog[x].issue_after = data_mode == 3 ? NEVER : at;
    prog[x].data_after = data_mode == 0 ? at - 3 : data_mode == 2 ? NEVER : at;
    y = store(3, set * 64 + 16, 2'd3);
    prog[y].issue_after = at + stage + 1;
    prog[y].data_after = at + stage + (data_mode == 3 ? 30 : 1);
    prog[y].early_retire = data_mode == 3;
    prog[y].hold_retire = data_mode != 3;
    load_x = load(3, set * 64, 2'd3);
    load_y = load(3, set * 64 + 16, 2'd3);
    prog[load_x].issue_after = NEVER;
    prog[load_y].issue_after = NEVER;
    squash_seq = x;
    squash_cycle = at + stage;
    squash_ghost_port = stage > 0 ? -1 : data_mode == 3 ? 3 : 2;
    squash_alloc_gap = gap;
    while (cycle < squash_cycle)
        step();

    prog[load_x].issue_after = cycle + 14;
    prog[load_y].issue_after = cycle + 14;
    wait_done(load_x);
    wait_done(load_y);
    prog[y].hold_retire = 1'b0;
    wait_quiet();
    if (stage > 0 && (data_mode == 3 ? prog[x].data_cycle : prog[x].issue_cycle) != at)
        fail($sformatf("bench: squashed store not accepted in cycle %0d", at));
    if (prog[y].tag != 8'd40 || prog[y].sq_before[4:0] != 5'd5)
        fail("bench: the store after the recovery did not take the squashed store's tag and entry");

    void'(load(3, set * 64, 2'd3));
    void'(load(3, set * 64 + 16, 2'd3));
    wait_quiet();
endtask

// Load X on a wrong path (queue index 5, tag 40) is recovered in stage S0 + stage, and load Y takes its index and
// tag. X hits (kind 0), is parked on a miss (1), on a miss with Y missing too (2), on store data (3), on an unknown
// store address (4) or on a partial store's commit (5), or is replayed after a half conflict (6).
task automatic squash_load_case(input int stage, input int kind, input bit gap, input int set, inout int cold);
    int x;
    int y;
    int older;
    int store_seq;
    int at;
    logic [43:6] line;

    void'(load(3, set * 64));
    void'(load(3, (set + 8) * 64));
    wait_quiet();
    if (kind == 4)
        set_mode(1);
    align_load_queue(kind == 6 ? 4 : 5);
    next_tag = kind >= 3 ? 8'd39 : 8'd40;
    at = cycle + 8;
    store_seq = -1;
    older = -1;
    case (kind)
        3: begin
            store_seq = store(3, set * 64 + 8, 2'd3);
            prog[store_seq].data_after = NEVER;
        end
        4: store_seq = held_store(3, set * 64 + 40);
        5: begin
            store_seq = store(3, set * 64 + 8, 2'd2);
            prog[store_seq].hold_retire = 1'b1;
        end
        6: begin
            older = load(3, (set + 8) * 64 + 24, 2'd3);
            prog[older].issue_after = at;
            prog[older].port = 0;
        end
        default: ;
    endcase

    if (kind == 1 || kind == 2) begin
        line = {page_ppn[12 + cold % 2], 6'(32 + cold / 2)};
        l2_latency_next[line] = 40;
        x = load(12 + cold % 2, (32 + cold / 2) * 64 + 8, 2'd3);
        cold++;
    end else begin
        x = load(3, set * 64 + 8, 2'd3);
    end
    prog[x].wrong_path = 1'b1;
    prog[x].issue_after = at;
    prog[x].port = kind == 6;

    if (kind == 2) begin
        line = {page_ppn[12 + cold % 2], 6'(32 + cold / 2)};
        l2_latency_next[line] = 60;
        y = load(12 + cold % 2, (32 + cold / 2) * 64 + 8, 2'd3);
        cold++;
    end else begin
        y = load(3, set * 64 + 24, 2'd3);
    end
    prog[y].issue_after = at + stage + 1;
    squash_seq = x;
    squash_cycle = at + stage;
    squash_ghost_port = stage > 0 ? -1 : prog[x].port;
    squash_alloc_gap = gap;
    while (cycle < squash_cycle)
        step();

    // the conditions that X waited on clear after Y has completed
    if (kind == 4)
        prog[store_seq].issue_after = cycle + 20;
    wait_done(y);
    run(4);
    if (kind == 3)
        prog[store_seq].data_after = 0;
    if (kind == 5)
        prog[store_seq].hold_retire = 1'b0;
    wait_quiet();
    if (stage > 0 && prog[x].issue_cycle != at)
        fail($sformatf("bench: squashed load not accepted in cycle %0d", at));
    if (prog[y].tag != 8'd40 || prog[y].lq_before[4:0] != 5'd5)
        fail("bench: the load after the recovery did not take the squashed load's tag and entry");
    if (kind == 4)
        set_mode(0);
endtask

task automatic squash_cases();
    int cold;
    int set;

    for (int data_mode = 0; data_mode < 4; data_mode++)
        for (int stage = 0; stage < (data_mode == 3 ? 4 : 7); stage++) begin
            squash_store_case(stage, data_mode, 1'(stage % 2), 16 + (stage + 7 * data_mode) % 16);
            squash_store_case(stage, data_mode, 1'(stage % 2 == 0), 16 + (stage + 7 * data_mode + 3) % 16);
        end

    cold = 0;
    for (int kind = 0; kind < 7; kind++)
        for (int stage = 0; stage < (kind == 0 ? 8 : 10) + (kind == 1 || kind == 2 ? 2 : 0); stage++) begin
            set = 16 + (stage + 3 * kind) % 8;
            squash_load_case(stage < 10 ? stage : 14 + 10 * (stage - 10), kind, 1'(stage % 2), set, cold);
        end
endtask

task automatic test_recovery();
    int first;
    int seqs [$];
    int stores_left;
    int loads_left;

    // both queues full, recovered keeping everything and then keeping nothing
    for (int round = 0; round < 4; round++) begin
        seqs.delete();
        stores_left = sq_depth;
        loads_left = LQ_DEPTH;
        for (int i = 0; stores_left + loads_left > 0; i++) begin
            if (loads_left == 0 || (stores_left > 0 && i % 2 == round % 2)) begin
                seqs.push_back(store(2, (i % 16) * 64 + 8 * (i % 8), 2'($urandom_range(3, 0)) | 2'(i % 2)));
                stores_left--;
            end else begin
                seqs.push_back(load(2, (i % 16) * 64 + 8 * ((i + 3) % 8), 2'd3));
                loads_left--;
            end
            prog[seqs[i]].issue_after = NEVER;
            prog[seqs[i]].data_after = NEVER;
        end
        while (!(loads_live == LQ_DEPTH && sq_credits == 0))
            step();
        run(3);
        forced_recover = round < 2 ? next_alloc : seqs[0];
        step();
        run(3);
        foreach (seqs[i]) begin
            prog[seqs[i]].issue_after = 0;
            prog[seqs[i]].data_after = 0;
        end
        wait_quiet();
    end

    // squashed operations against reused entries and tags, over every stage of the pipes
    squash_cases();

    // recovery from a point in the middle of full queues
    seqs.delete();
    stores_left = sq_depth;
    loads_left = LQ_DEPTH;
    for (int i = 0; stores_left + loads_left > 0; i++) begin
        if (loads_left == 0 || (stores_left > 0 && i % 2)) begin
            seqs.push_back(store(2, (i % 16) * 64 + 8 * (i % 8), 2'd3));
            stores_left--;
        end else begin
            seqs.push_back(load(2, (i % 16) * 64 + 8 * ((i + 5) % 8), 2'd3));
            loads_left--;
        end
        prog[seqs[i]].issue_after = NEVER;
    end
    while (!(loads_live == LQ_DEPTH && sq_credits == 0))
        step();
    forced_recover = seqs[17];
    step();
    foreach (seqs[i])
        prog[seqs[i]].issue_after = 0;
    wait_quiet();

    // recovery against misses, waits, forwards and store traffic in flight
    for (int i = 0; i < 8; i++) begin
        stream_pages[i] = 1 + i;
        page_fill_error_percent[1 + i] = 0;
    end
    random_page_count = 8;
    random_sets[0] = 7;
    random_sets[1] = 21;
    random_sets[2] = 33;
    random_sets[3] = 60;
    random_set_count = 4;
    issue_oldest = 1'b0;
    port_policy = 1;
    recover_percent = 25;
    l2_latency_min = 4;
    l2_latency_max = 50;
    stream_count = 0;
    stream_left = 1500;
    stream = STREAM_RANDOM;
    wait_stream();
    recover_percent = 0;
    wait_quiet();
    issue_oldest = 1'b1;
    port_policy = 0;
endtask

// DTLB misses and faults, misaligned accesses

task automatic test_dtlb();
    int s;
    int l;
    int reads_at;

    // a load and a store address replayed three times each
    tlb_miss_next[page_vpn[2]] = 3;
    l = load(2, 3 * 64 + 16, 2'd2, 1'b1);
    wait_retired(l);
    if (prog[l].accepts != 4)
        fail($sformatf("DTLB misses: load accepted %0d times, expected 4", prog[l].accepts));
    tlb_miss_next[page_vpn[2]] = 3;
    s = store(2, 3 * 64 + 24, 2'd3);
    wait_retired(s);
    if (prog[s].accepts != 4)
        fail($sformatf("DTLB misses: store accepted %0d times, expected 4", prog[s].accepts));
    wait_quiet();

    // faults on a load and on a store, and everything younger executes again
    l = load(15, 64, 2'd3);
    void'(load(2, 4 * 64, 2'd3));
    s = store(15, 128, 2'd3);
    void'(load(2, 4 * 64 + 8, 2'd3));
    wait_quiet();
    if (!prog[l].skip || !prog[s].skip)
        fail("DTLB fault did not reach the ROB as a fault");

    // every misaligned size and offset, with no DTLB request
    reads_at = l2_reads_seen;
    for (int size = 1; size < 4; size++)
        for (int k = 1; k < 8; k++)
            if (k % (1 << size) != 0) begin
                void'(load(2, 5 * 64 + k, 2'(size), 1'b1));
                void'(store(2, 5 * 64 + k, 2'(size)));
            end
    void'(load(2, 5 * 64, 2'd3));
    wait_quiet();

    // synonyms: a store through one page and loads through the other
    s = store(0, 6 * 64 + 8, 2'd3);
    prog[s].issue_after = cycle + 20;
    void'(load(14, 6 * 64 + 8, 2'd3));
    void'(load(14, 6 * 64 + 12, 2'd2));
    wait_quiet();

    // a random mix over missing, faulting and synonym pages
    junk_inputs = 1'b1;
    page_miss_percent[13] = 40;
    page_miss_percent[2] = 10;
    stream_pages[0] = 0;
    stream_pages[1] = 2;
    stream_pages[2] = 13;
    stream_pages[3] = 14;
    stream_pages[4] = 15;
    stream_pages[5] = 2;
    random_page_count = 6;
    random_sets[0] = 3;
    random_sets[1] = 9;
    random_set_count = 2;
    random_misalign_percent = 8;
    issue_oldest = 1'b0;
    port_policy = 1;
    stream_count = 0;
    stream_left = 700;
    stream = STREAM_RANDOM;
    wait_stream();
    wait_quiet();
    page_miss_percent[13] = 0;
    page_miss_percent[2] = 0;
    random_misalign_percent = 0;
endtask

// fill errors

task automatic drop_store(input int page, input int set, input bit first);
    int s;
    logic [43:6] line;
    logic [43:0] pa;
    line = {page_ppn[page], 6'(set)};
    l2_error_next[line] = 2;
    s = store(page, set * 64 + 16, 2'd3);
    wait_quiet();
    pa = prog[s].pa;
    count_drops++;
    reference.resync_line(line);
    if (first) begin
        axi_expect(REG_ERR_LO, {pa[31:6], 6'b0});
        axi_expect(REG_ERR_HI, {1'b1, 19'h0, pa[43:32]});
        axi_expect(REG_STATUS, 32'h2, 32'h2);
    end
    void'(load(page, set * 64 + 16, 2'd3));
    wait_quiet();
endtask

task automatic test_fill_error();
    int l;
    int s;
    int errors_at;
    logic [43:6] line;
    logic [43:0] first_pa;

    // error on the first beat of a load's fill, with two more loads joined to it
    errors_at = count_fill_errors;
    line = {page_ppn[2], 6'd10};
    l2_error_next[line] = 0;
    l2_latency_next[line] = 30;
    l = load(2, 10 * 64, 2'd3);
    void'(load(2, 10 * 64 + 8, 2'd3));
    void'(load(2, 10 * 64 + 40, 2'd1));
    wait_quiet();
    if (count_fill_errors - errors_at != 1 || prog[l].accepts < 2)
        fail("fill error on a load: the load did not fault and run again");

    // error after beat 0 while the victim's old line is read and written
    fill_set(12, 1, 4);
    line = {page_ppn[9], 6'd12};
    l2_error_next[line] = 5;
    l2_latency_next[line] = 50;
    void'(load(9, 12 * 64 + 8, 2'd3));
    for (int round = 0; round < 2; round++)
        for (int page = 1; page < 9; page++) begin
            void'(load(page, 12 * 64 + 8 * ((page + round) % 8), 2'd3));
            if (page % 2 == round)
                void'(store(page, 12 * 64 + 8 * ((page + 3) % 8), 2'd3));
        end
    wait_quiet();
    for (int page = 1; page < 10; page++)
        void'(load(page, 12 * 64 + 8 * ((page + 3) % 8), 2'd3));
    wait_quiet();

    // a good fill and a failed fill ending close together, swept over their order
    for (int offset = -2; offset <= 2; offset++) begin
        line = {page_ppn[13], 6'(20 + offset)};
        l2_latency_next[line] = 8;
        l2_last_beat_next[line] = cycle + 40;
        l = load(13, (20 + offset) * 64, 2'd3);
        prog[l].port = 0;
        line = {page_ppn[13], 6'(30 + offset)};
        l2_latency_next[line] = 8;
        l2_last_beat_next[line] = cycle + 40 + offset;
        l2_error_next[line] = 3;
        l = load(13, (30 + offset) * 64 + 8, 2'd3);
        prog[l].port = 1;
        wait_quiet();
    end

    // a store commit's fill fails: the store is dropped and recorded
    errors_at = count_fill_errors;
    drop_store(10, 33, 1);
    if (count_fill_errors - errors_at != 1)
        fail("store fill error not answered with an error");
    for (int i = 0; i < 30; i++)
        void'(store(10, 34 * 64 + 8 * (i % 8), 2'd3));
    wait_quiet();

    // a second drop is not recorded until the flag is cleared
    first_pa = {page_ppn[10], 6'd33, 6'd0};
    drop_store(11, 35, 0);
    axi_expect(REG_ERR_LO, {first_pa[31:6], 6'b0});
    axi_write(REG_ERR_HI, 32'h8000_0000, 4'h8);
    axi_expect(REG_ERR_HI, 32'h0, 32'h8000_0000);
    axi_expect(REG_STATUS, 32'h0, 32'h2);
    drop_store(12, 36, 1);
endtask

// AXI4-Lite registers

task automatic test_axil();
    logic [31:0] data;
    int id_write;
    int id_read;

    // reset values and read-write behaviour
    axi_expect(REG_CTRL, 32'h0000_0100);
    axi_expect(REG_STATUS, 32'h0);
    axi_expect(REG_ERR_LO, 32'h0);
    axi_expect(REG_ERR_HI, 32'h0);
    axi_write(REG_CTRL, 32'h0000_0001);
    axi_expect(REG_CTRL, 32'h0000_0001);
    axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1);
    axi_expect(REG_CTRL, 32'h0000_0003);
    axi_write(REG_CTRL, 32'hFFFF_FFFF);
    axi_expect(REG_CTRL, 32'h0000_0103);
    axi_expect(REG_CTRL | 12'h1, 32'h0000_0103);
    axi_expect(REG_CTRL | 12'h3, 32'h0000_0103);
    axi_write(REG_CTRL, 32'h0000_0100);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_expect(REG_STATUS, 32'h0);
    axi_write(REG_ERR_LO, 32'hFFFF_FFC0);
    axi_expect(REG_ERR_LO, 32'h0);
    axi_write(REG_ERR_HI, 32'h0000_0000);
    axi_expect(REG_ERR_HI, 32'h0);

    // counters take written values byte by byte and wrap
    for (int r = 0; r < 8; r++) begin
        axi_write(REG_LOADS + 12'(4 * r), 32'h1234_5678 + 32'(r));
        axi_write(REG_LOADS + 12'(4 * r), 32'hA5A5_A5A5, 4'b0100);
        axi_expect(REG_LOADS + 12'(4 * r), 32'h12A5_5678 + 32'(r));
    end
    axi_write(REG_LOADS, 32'hFFFF_FFFE);
    void'(load(1, 64, 2'd3));
    void'(load(1, 72, 2'd3));
    void'(load(1, 80, 2'd3));
    wait_quiet();
    axi_expect(REG_LOADS, 32'h0000_0001);

    // unmapped addresses
    axi_expect(12'h030, 32'h0, 32'hFFFF_FFFF, 2);
    axi_expect(12'h2FC, 32'h0, 32'hFFFF_FFFF, 2);
    axi_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, 2);
    axi_write(12'h030, 32'hFFFF_FFFF, 4'hF, 2);
    axi_write(12'h800, 32'hFFFF_FFFF, 4'hF, 2);
    axi_expect(REG_CTRL, 32'h0000_0100);

    // a read and a write of one register together: either order
    id_write = axi_push(1'b1, REG_CTRL, 32'h0000_0102, 4'hF, 0, 32'h0, 32'h0);
    id_read = axi_push(1'b0, REG_CTRL, 32'h0, 4'h0, 0, 32'h0, 32'h0);
    axi_wait(id_write);
    axi_wait(id_read);
    if (axi_result_data[id_read] != 32'h100 && axi_result_data[id_read] != 32'h102)
        fail($sformatf("read beside a write of CTRL gives %h", axi_result_data[id_read]));
    axi_write(REG_CTRL, 32'h0000_0100);

    // core-domain registers while the core is in reset
    axi_write(REG_LOADS, 32'h0000_0500);
    n_rst_n = 1'b0;
    run(12);
    axi_expect(REG_STATUS, 32'h1, 32'h1);
    axi_expect(REG_LOADS, 32'h0, 32'hFFFF_FFFF, 2);
    axi_write(REG_LOADS, 32'h0000_0077, 4'hF, 2);
    axi_expect(REG_ERR_LO, 32'h0, 32'hFFFF_FFFF, 2);
    axi_expect(REG_ERR_HI, 32'h0, 32'hFFFF_FFFF, 2);
    axi_write(REG_CTRL, 32'h0000_0101);
    axi_expect(REG_CTRL, 32'h0000_0101);
    run(8);
    first_accesses_start();
    release_core_reset();
    axi_expect(REG_STATUS, 32'h1, 32'h1);
    first_accesses_check();
    axi_expect(REG_STATUS, 32'h0, 32'h1);
    axi_expect(REG_CTRL, 32'h0000_0101);
    axi_write(REG_CTRL, 32'h0000_0100);
    baseline_counters();

    // AXI reset alone in mid-traffic, with a write abandoned and an access right after it
    stream_pages[0] = 1;
    stream_pages[1] = 2;
    random_page_count = 2;
    random_sets[0] = 4;
    random_sets[1] = 5;
    random_set_count = 2;
    stream_count = 0;
    stream_left = 600;
    stream = STREAM_RANDOM;
    run(60);
    id_write = axi_push(1'b1, REG_CTRL, 32'h0000_0001, 4'hF, -1, 32'h0, 32'h0);
    step();
    step();
    axi_reset_request = 1'b1;
    while (axi_reset_request)
        step();
    run(10);
    id_read = axi_push(1'b0, REG_CTRL, 32'h0, 4'h0, 0, 32'h0000_0100, 32'hFFFF_FFFF);
    axi_release_request = 1'b1;
    axi_wait(id_read);
    wait_stream();
    wait_quiet();
    baseline_counters();

    // function with the unit clock gates held open
    axi_write(REG_CTRL, 32'h0000_0000);
    stream_count = 0;
    stream_left = 300;
    stream = STREAM_RANDOM;
    wait_stream();
    wait_quiet();
    axi_write(REG_CTRL, 32'h0000_0100);
endtask

// core reset alone

task automatic core_reset_with_accesses(input int cycles);
    int id;
    n_rst_n = 1'b0;
    run(cycles);
    axi_expect(REG_STATUS, 32'h1, 32'h1);
    axi_expect(REG_CTRL, 32'h0000_0100);
    axi_expect(REG_LOADS, 32'h0, 32'hFFFF_FFFF, 2);
    run(6);
    first_accesses_start();
    id = axi_push(1'b0, REG_LOADS, 32'h0, 4'h0, -1, 32'h0, 32'h0);
    release_core_reset();
    first_accesses_check();
    axi_wait(id);
    axi_expect(REG_STATUS, 32'h0, 32'h1);
    baseline_counters();
endtask

task automatic test_core_reset();
    logic [43:6] line;

    // in mid-traffic
    stream_pages[0] = 1;
    stream_pages[1] = 2;
    stream_pages[2] = 3;
    random_page_count = 3;
    random_sets[0] = 4;
    random_sets[1] = 40;
    random_set_count = 2;
    stream_count = 0;
    stream_left = 100000;
    stream = STREAM_RANDOM;
    run(300);
    stream = STREAM_NONE;
    core_reset_with_accesses(20);

    // during a writeback, two beats sent and no credit left
    fill_set(5, 1, 8);
    l2_credit_hold_until = NEVER;
    void'(load(9, 6 * 64));
    void'(load(9, 7 * 64));
    void'(load(9, 5 * 64));
    while (!(l2_wb_open && l2_wb_next == 2))
        step();
    run(4);
    l2_credit_hold_until = 0;
    core_reset_with_accesses(12);

    // during a fill, two beats delivered
    line = {page_ppn[10], 6'd9};
    l2_pause_next[line] = 1;
    void'(load(10, 9 * 64 + 8));
    void'(store(10, 9 * 64 + 16));
    while (!(l2_reads.size() > 0 && l2_reads[0].next_beat == 2))
        step();
    run(6);
    core_reset_with_accesses(9);

    // the lines of the earlier traffic come back from the L2 slice
    for (int page = 1; page < 4; page++)
        for (int set = 4; set < 6; set++)
            void'(load(page, set * 64 + 8 * page));
    stream_count = 0;
    stream_left = 400;
    stream = STREAM_RANDOM;
    wait_stream();
    wait_quiet();
endtask

// random mix

task automatic test_random();
    junk_inputs = 1'b1;
    for (int i = 0; i < 16; i++)
        stream_pages[i] = i;
    random_page_count = seed % 2 ? 16 : 15;
    page_miss_percent[13] = 10;
    page_fill_error_percent[12] = 20;
    random_sets[0] = 3;
    random_sets[1] = 17;
    random_sets[2] = 40;
    random_sets[3] = 63;
    random_set_count = 4;
    random_store_percent = 45;
    random_misalign_percent = 2;
    issue_oldest = 1'b0;
    port_policy = 1;
    for (int p = 0; p < 4; p++)
        issue_percent[p] = 70;
    recover_percent = 4;
    withdraw_percent = 5;
    l2_latency_min = 3;
    l2_latency_max = 60;
    l2_credit_percent = 70;
    l2_rsp_percent = 75;
    cycle_limit = 100000;
    stream_count = 0;
    stream_left = 1500;
    stream = STREAM_RANDOM;
    for (int phase = 0; phase < 6; phase++) begin
        run(400);
        set_mode($urandom_range(3, 0));
        void'(axi_push(1'b0, REG_LOADS + 12'(4 * $urandom_range(7, 0)), 32'h0, 4'h0, 0, 32'h0, 32'h0));
    end
    wait_stream();
    recover_percent = 0;
    wait_quiet();
    set_mode(0);
endtask

initial begin
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    init_bench();
    engine_on = 1'b1;
    power_on();
    wait_quiet();

    case (test_name)
        "workload": test_workload();
        "forward": test_forward();
        "violation": test_violation();
        "miss": test_miss();
        "commit": test_commit();
        "recovery": test_recovery();
        "dtlb": test_dtlb();
        "fill_error": test_fill_error();
        "axil": test_axil();
        "core_reset": test_core_reset();
        "random": test_random();
        default: fail({"unknown test ", test_name});
    endcase

    wait_quiet();
    read_back();
    check_counters();
    $display("run %s: %0d cycles, %0d loads done, %0d store commits, %0d flushes, %0d recoveries, %0d replays, %0d faults, %0d reads, %0d writebacks, %0d fill errors",
             test_name, cycle, count_loads_done, count_sq_free, count_flushes, count_recoveries, count_replays, count_faults,
             l2_reads_seen, l2_writebacks_seen, count_fill_errors);
    if (failures == 0)
        $display("BENCH PASS");
    $finish;
end

endmodule
