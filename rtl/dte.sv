// =============================================================================
// dte.sv
// Indexed-block datatype engine top level
// =============================================================================

module dte #(
    parameter int MERGE_SOURCES = 2,
    parameter int SCAN_CHAINS   = 52
) (
    input  logic                   core_clk,
    input  logic                   fabric_clk,
    input  logic                   core_rst_n,
    input  logic                   fabric_rst_n,

    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,

    input  logic                   cpl_valid,
    input  logic [7:0]             cpl_tag,
    input  logic [511:0]           cpl_data,
    output logic                   cpl_credit,

    output logic                   req_valid,
    output logic [63:0]            req_addr,
    output logic [7:0]             req_tag,
    output logic [1:0]             req_lines,
    input  logic                   req_credit,

    output logic                   stream_valid,
    output logic [511:0]           stream_data,
    output logic [6:0]             stream_bytes,
    output logic                   stream_last,
    output logic [15:0]            stream_job,
    input  logic                   stream_ready,

    input  logic                   desc_valid,
    input  logic [127:0]           desc_data,
    output logic                   desc_ready,

    input  logic                   ahb_hsel,
    input  logic [11:0]            ahb_haddr,
    input  logic [1:0]             ahb_htrans,
    input  logic                   ahb_hwrite,
    input  logic [2:0]             ahb_hsize,
    input  logic [31:0]            ahb_hwdata,
    input  logic                   ahb_hready,
    output logic [31:0]            ahb_hrdata,
    output logic                   ahb_hreadyout,
    output logic                   ahb_hresp
);

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------

    // Chains are stitched after synthesis, which connects scan_in and drives
    // scan_out.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCAN_CHAINS-1:0] scan_in_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_in_unused = scan_in;
    assign scan_out       = '0;

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    logic core_close;
    logic core_reset;
    logic fabric_close;
    logic fabric_reset;

    dte_reset_sync u_core_reset_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .close (core_close),
        .reset (core_reset)
    );

    dte_reset_sync u_fabric_reset_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .close (fabric_close),
        .reset (fabric_reset)
    );

    // -------------------------------------------------------------------------
    // Register slave and crossings
    // -------------------------------------------------------------------------

    logic [8:0]   fabric_limit_tags;
    logic [1:0]   fabric_limit_lines;
    logic [8:0]   limit_tags;
    logic [1:0]   limit_lines;
    logic [159:0] core_status;
    logic [159:0] fabric_status;

    dte_ahb u_ahb (
        .clk         (fabric_clk),
        .reset       (fabric_reset),
        .close       (fabric_close),
        .hsel        (ahb_hsel),
        .haddr       (ahb_haddr),
        .htrans      (ahb_htrans),
        .hwrite      (ahb_hwrite),
        .hsize       (ahb_hsize),
        .hwdata      (ahb_hwdata),
        .hready      (ahb_hready),
        .hrdata      (ahb_hrdata),
        .hreadyout   (ahb_hreadyout),
        .hresp       (ahb_hresp),
        .limit_tags  (fabric_limit_tags),
        .limit_lines (fabric_limit_lines),
        .status      (fabric_status)
    );

    // Core-side limits start at their defaults, 256 tags and 4 lines a read
    dte_sync_handshake #(
        .WIDTH       (11),
        .RESET_VALUE (11'h700)
    ) u_config_handshake (
        .source_clk        (fabric_clk),
        .source_reset      (fabric_reset),
        .source_data       ({fabric_limit_lines, fabric_limit_tags}),
        .destination_clk   (core_clk),
        .destination_reset (core_reset),
        .destination_data  ({limit_lines, limit_tags}),
        .scan_enable       (scan_en)
    );

    dte_sync_handshake #(
        .WIDTH       (160),
        .RESET_VALUE ('0)
    ) u_status_handshake (
        .source_clk        (core_clk),
        .source_reset      (core_reset),
        .source_data       (core_status),
        .destination_clk   (fabric_clk),
        .destination_reset (fabric_reset),
        .destination_data  (fabric_status),
        .scan_enable       (scan_en)
    );

    // -------------------------------------------------------------------------
    // Event counters
    // -------------------------------------------------------------------------

    logic        stray_event;
    logic        misaligned_event;
    logic        job_event;
    logic        beat_event;
    logic        request_event;
    logic [31:0] stray_count;
    logic [31:0] misaligned_count;
    logic [31:0] job_count;
    logic [31:0] beat_count;
    logic [31:0] request_count;

    dte_counters u_counters (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_enable      (scan_en),
        .stray_event      (stray_event),
        .misaligned_event (misaligned_event),
        .job_event        (job_event),
        .beat_event       (beat_event),
        .request_event    (request_event),
        .stray_count      (stray_count),
        .misaligned_count (misaligned_count),
        .job_count        (job_count),
        .beat_count       (beat_count),
        .request_count    (request_count)
    );

    assign core_status = {request_count, beat_count, job_count, misaligned_count, stray_count};

    // -------------------------------------------------------------------------
    // Job intake
    // -------------------------------------------------------------------------

    logic        job_valid;
    logic        job_ready;
    logic [63:0] job_base;
    logic [31:0] job_count_field;
    logic [15:0] job_id;

    dte_intake u_intake (
        .clk              (core_clk),
        .reset            (core_reset),
        .close            (core_close),
        .scan_enable      (scan_en),
        .desc_valid       (desc_valid),
        .desc_data        (desc_data),
        .desc_ready       (desc_ready),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_base         (job_base),
        .job_count        (job_count_field),
        .job_id           (job_id),
        .misaligned_event (misaligned_event)
    );

    // -------------------------------------------------------------------------
    // List prefetcher and displacement queue
    // -------------------------------------------------------------------------

    logic         list_req_valid;
    logic [57:0]  list_req_line;
    logic [5:0]   list_req_slot;
    logic         list_req_ready;
    logic         dq_write_valid;
    logic [5:0]   dq_write_slot;
    logic [511:0] dq_write_data;
    logic         dq_read_valid;
    logic [5:0]   dq_read_slot;
    logic         dq_read_grant;
    logic         dq_ce;
    logic         dq_we;
    logic [5:0]   dq_addr;
    logic [255:0] dq_lo_wdata;
    logic [255:0] dq_hi_wdata;
    logic [255:0] dq_lo_rdata;
    logic [255:0] dq_hi_rdata;
    logic         cjob_valid;
    logic         cjob_ready;
    logic [63:0]  cjob_base;
    logic [31:0]  cjob_count;
    logic [15:0]  cjob_id;
    logic         line_avail;
    logic [5:0]   line_slot;
    logic         line_consumed;

    dte_prefetch u_prefetch (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_enable    (scan_en),
        .job_valid      (job_valid),
        .job_ready      (job_ready),
        .job_base       (job_base),
        .job_count      (job_count_field),
        .job_id         (job_id),
        .list_req_valid (list_req_valid),
        .list_req_line  (list_req_line),
        .list_req_slot  (list_req_slot),
        .list_req_ready (list_req_ready),
        .dq_write_valid (dq_write_valid),
        .dq_write_slot  (dq_write_slot),
        .dq_write_data  (dq_write_data),
        .dq_read_valid  (dq_read_valid),
        .dq_read_slot   (dq_read_slot),
        .dq_read_grant  (dq_read_grant),
        .dq_ce          (dq_ce),
        .dq_we          (dq_we),
        .dq_addr        (dq_addr),
        .dq_lo_wdata    (dq_lo_wdata),
        .dq_hi_wdata    (dq_hi_wdata),
        .cjob_valid     (cjob_valid),
        .cjob_ready     (cjob_ready),
        .cjob_base      (cjob_base),
        .cjob_count     (cjob_count),
        .cjob_id        (cjob_id),
        .line_avail     (line_avail),
        .line_slot      (line_slot),
        .line_consumed  (line_consumed)
    );

    // List pairs 0 to 3 in the low macro, 4 to 7 in the high one
    dte_sram_64x256 u_dq_lo (
        .clk   (core_clk),
        .ce    (dq_ce),
        .we    (dq_we),
        .addr  (dq_addr),
        .wdata (dq_lo_wdata),
        .rdata (dq_lo_rdata)
    );

    dte_sram_64x256 u_dq_hi (
        .clk   (core_clk),
        .ce    (dq_ce),
        .we    (dq_we),
        .addr  (dq_addr),
        .wdata (dq_hi_wdata),
        .rdata (dq_hi_rdata)
    );

    // -------------------------------------------------------------------------
    // Read coalescer
    // -------------------------------------------------------------------------

    logic        lrec_valid;
    logic        lrec_ready;
    logic [57:0] lrec_line;
    logic [31:0] lrec_meta;
    logic        lrec_read_last;
    logic        lrec_empty;
    logic        pjob_valid;
    logic        pjob_ready;
    logic [15:0] pjob_id;

    dte_coalesce #(
        .MERGE_SOURCES (MERGE_SOURCES)
    ) u_coalesce (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_enable    (scan_en),
        .cjob_valid     (cjob_valid),
        .cjob_ready     (cjob_ready),
        .cjob_base      (cjob_base),
        .cjob_count     (cjob_count),
        .cjob_id        (cjob_id),
        .dq_read_valid  (dq_read_valid),
        .dq_read_slot   (dq_read_slot),
        .dq_read_grant  (dq_read_grant),
        .dq_lo_rdata    (dq_lo_rdata),
        .dq_hi_rdata    (dq_hi_rdata),
        .line_avail     (line_avail),
        .line_slot      (line_slot),
        .line_consumed  (line_consumed),
        .lrec_valid     (lrec_valid),
        .lrec_ready     (lrec_ready),
        .lrec_line      (lrec_line),
        .lrec_meta      (lrec_meta),
        .lrec_read_last (lrec_read_last),
        .lrec_empty     (lrec_empty),
        .pjob_valid     (pjob_valid),
        .pjob_ready     (pjob_ready),
        .pjob_id        (pjob_id),
        .limit_lines    (limit_lines)
    );

    // -------------------------------------------------------------------------
    // Request arbiter and metadata store
    // -------------------------------------------------------------------------

    logic        alloc_valid;
    logic [2:0]  alloc_count;
    logic        alloc_list;
    logic        alloc_empty;
    logic [5:0]  alloc_slot;
    logic [8:0]  ring_tail;
    logic [8:0]  ring_used;
    logic [1:0]  pass_count;
    logic        meta_wen;
    logic [6:0]  meta_waddr;
    logic [63:0] meta_wmask;
    logic [63:0] meta_wdata;
    logic [8:0]  meta_wptr;
    logic        meta_ren;
    logic [6:0]  meta_raddr;
    logic [63:0] meta_rdata;

    dte_request u_request (
        .clk            (core_clk),
        .reset          (core_reset),
        .close          (core_close),
        .scan_enable    (scan_en),
        .lrec_valid     (lrec_valid),
        .lrec_ready     (lrec_ready),
        .lrec_line      (lrec_line),
        .lrec_meta      (lrec_meta),
        .lrec_read_last (lrec_read_last),
        .lrec_empty     (lrec_empty),
        .list_req_valid (list_req_valid),
        .list_req_line  (list_req_line),
        .list_req_slot  (list_req_slot),
        .list_req_ready (list_req_ready),
        .limit_tags     (limit_tags),
        .limit_lines    (limit_lines),
        .alloc_valid    (alloc_valid),
        .alloc_count    (alloc_count),
        .alloc_list     (alloc_list),
        .alloc_empty    (alloc_empty),
        .alloc_slot     (alloc_slot),
        .ring_tail      (ring_tail),
        .ring_used      (ring_used),
        .pass_count     (pass_count),
        .req_valid      (req_valid),
        .req_addr       (req_addr),
        .req_tag        (req_tag),
        .req_lines      (req_lines),
        .req_credit     (req_credit),
        .meta_wen       (meta_wen),
        .meta_waddr     (meta_waddr),
        .meta_wmask     (meta_wmask),
        .meta_wdata     (meta_wdata),
        .meta_wptr      (meta_wptr),
        .request_event  (request_event)
    );

    dte_sram_128x64_2p u_meta (
        .wclk  (core_clk),
        .wen   (meta_wen),
        .waddr (meta_waddr),
        .wmask (meta_wmask),
        .wdata (meta_wdata),
        .rclk  (core_clk),
        .ren   (meta_ren),
        .raddr (meta_raddr),
        .rdata (meta_rdata)
    );

    // -------------------------------------------------------------------------
    // Tag ring
    // -------------------------------------------------------------------------

    logic [7:0] lookup_tag;
    logic       lookup_outstanding;
    logic       lookup_list;
    logic [5:0] lookup_slot;
    logic       cpl_take;
    logic [8:0] head_pos;
    logic [7:0] head_next;
    logic [1:0] head_valid;
    logic [1:0] head_done;
    logic [1:0] head_list;
    logic [1:0] head_empty;

    dte_tag_ring u_tag_ring (
        .clk                (core_clk),
        .reset              (core_reset),
        .alloc_valid        (alloc_valid),
        .alloc_count        (alloc_count),
        .alloc_list         (alloc_list),
        .alloc_empty        (alloc_empty),
        .alloc_slot         (alloc_slot),
        .ring_tail          (ring_tail),
        .ring_used          (ring_used),
        .lookup_tag         (lookup_tag),
        .lookup_outstanding (lookup_outstanding),
        .lookup_list        (lookup_list),
        .lookup_slot        (lookup_slot),
        .cpl_take           (cpl_take),
        .head_pos           (head_pos),
        .head_next          (head_next),
        .head_valid         (head_valid),
        .head_done          (head_done),
        .head_list          (head_list),
        .head_empty         (head_empty),
        .pass_count         (pass_count)
    );

    // -------------------------------------------------------------------------
    // Reorder buffer and banks
    // -------------------------------------------------------------------------

    logic [3:0]    rob_lo_ce;
    logic [3:0]    rob_lo_we;
    logic [23:0]   rob_lo_addr;
    logic [255:0]  rob_lo_wdata;
    logic [1023:0] rob_lo_rdata;
    logic [3:0]    rob_hi_ce;
    logic [3:0]    rob_hi_we;
    logic [23:0]   rob_hi_addr;
    logic [255:0]  rob_hi_wdata;
    logic [1023:0] rob_hi_rdata;
    logic          line_valid;
    logic [511:0]  line_data;
    logic [31:0]   line_meta;
    logic          line_pop;

    dte_rob u_rob (
        .clk                (core_clk),
        .reset              (core_reset),
        .close              (core_close),
        .scan_enable        (scan_en),
        .cpl_valid          (cpl_valid),
        .cpl_tag            (cpl_tag),
        .cpl_data           (cpl_data),
        .cpl_credit         (cpl_credit),
        .lookup_tag         (lookup_tag),
        .lookup_outstanding (lookup_outstanding),
        .lookup_list        (lookup_list),
        .lookup_slot        (lookup_slot),
        .cpl_take           (cpl_take),
        .head_pos           (head_pos),
        .head_next          (head_next),
        .head_valid         (head_valid),
        .head_done          (head_done),
        .head_list          (head_list),
        .head_empty         (head_empty),
        .pass_count         (pass_count),
        .dq_write_valid     (dq_write_valid),
        .dq_write_slot      (dq_write_slot),
        .dq_write_data      (dq_write_data),
        .rob_lo_ce          (rob_lo_ce),
        .rob_lo_we          (rob_lo_we),
        .rob_lo_addr        (rob_lo_addr),
        .rob_lo_wdata       (rob_lo_wdata),
        .rob_lo_rdata       (rob_lo_rdata),
        .rob_hi_ce          (rob_hi_ce),
        .rob_hi_we          (rob_hi_we),
        .rob_hi_addr        (rob_hi_addr),
        .rob_hi_wdata       (rob_hi_wdata),
        .rob_hi_rdata       (rob_hi_rdata),
        .meta_ren           (meta_ren),
        .meta_raddr         (meta_raddr),
        .meta_rdata         (meta_rdata),
        .meta_wptr          (meta_wptr),
        .line_valid         (line_valid),
        .line_data          (line_data),
        .line_meta          (line_meta),
        .line_pop           (line_pop),
        .stray_event        (stray_event)
    );

    // Bytes 0 to 31 of each bank in the low row, 32 to 63 in the high row, with
    // one write bus a row
    dte_sram_64x256 u_rob_lo_0 (
        .clk   (core_clk),
        .ce    (rob_lo_ce[0]),
        .we    (rob_lo_we[0]),
        .addr  (rob_lo_addr[5:0]),
        .wdata (rob_lo_wdata),
        .rdata (rob_lo_rdata[255:0])
    );

    dte_sram_64x256 u_rob_lo_1 (
        .clk   (core_clk),
        .ce    (rob_lo_ce[1]),
        .we    (rob_lo_we[1]),
        .addr  (rob_lo_addr[11:6]),
        .wdata (rob_lo_wdata),
        .rdata (rob_lo_rdata[511:256])
    );

    dte_sram_64x256 u_rob_lo_2 (
        .clk   (core_clk),
        .ce    (rob_lo_ce[2]),
        .we    (rob_lo_we[2]),
        .addr  (rob_lo_addr[17:12]),
        .wdata (rob_lo_wdata),
        .rdata (rob_lo_rdata[767:512])
    );

    dte_sram_64x256 u_rob_lo_3 (
        .clk   (core_clk),
        .ce    (rob_lo_ce[3]),
        .we    (rob_lo_we[3]),
        .addr  (rob_lo_addr[23:18]),
        .wdata (rob_lo_wdata),
        .rdata (rob_lo_rdata[1023:768])
    );

    dte_sram_64x256 u_rob_hi_0 (
        .clk   (core_clk),
        .ce    (rob_hi_ce[0]),
        .we    (rob_hi_we[0]),
        .addr  (rob_hi_addr[5:0]),
        .wdata (rob_hi_wdata),
        .rdata (rob_hi_rdata[255:0])
    );

    dte_sram_64x256 u_rob_hi_1 (
        .clk   (core_clk),
        .ce    (rob_hi_ce[1]),
        .we    (rob_hi_we[1]),
        .addr  (rob_hi_addr[11:6]),
        .wdata (rob_hi_wdata),
        .rdata (rob_hi_rdata[511:256])
    );

    dte_sram_64x256 u_rob_hi_2 (
        .clk   (core_clk),
        .ce    (rob_hi_ce[2]),
        .we    (rob_hi_we[2]),
        .addr  (rob_hi_addr[17:12]),
        .wdata (rob_hi_wdata),
        .rdata (rob_hi_rdata[767:512])
    );

    dte_sram_64x256 u_rob_hi_3 (
        .clk   (core_clk),
        .ce    (rob_hi_ce[3]),
        .we    (rob_hi_we[3]),
        .addr  (rob_hi_addr[23:18]),
        .wdata (rob_hi_wdata),
        .rdata (rob_hi_rdata[1023:768])
    );

    // -------------------------------------------------------------------------
    // Byte packer
    // -------------------------------------------------------------------------

    dte_packer #(
        .MERGE_SOURCES (MERGE_SOURCES)
    ) u_packer (
        .clk          (core_clk),
        .reset        (core_reset),
        .close        (core_close),
        .scan_enable  (scan_en),
        .line_valid   (line_valid),
        .line_data    (line_data),
        .line_meta    (line_meta),
        .line_pop     (line_pop),
        .pjob_valid   (pjob_valid),
        .pjob_ready   (pjob_ready),
        .pjob_id      (pjob_id),
        .stream_valid (stream_valid),
        .stream_data  (stream_data),
        .stream_bytes (stream_bytes),
        .stream_last  (stream_last),
        .stream_job   (stream_job),
        .stream_ready (stream_ready),
        .beat_event   (beat_event),
        .job_event    (job_event)
    );

endmodule
