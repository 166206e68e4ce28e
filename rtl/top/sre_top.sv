// Stream reassembly engine: four port partitions and the shared logic between them.
// Descriptors from the partitions pass the arbiter to the packet processor, which checks them against the open
// blocks and the bitmap window and queues payload for the scatter engine. The block walk releases blocks in
// order and starts resend scans. The register ring runs through u_port0, u_port1, the top's node, u_port2 and
// u_port3.
module sre_top
  import sre_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [79:0] scan_out,

  input  logic [31:0] mac0_tdata,
  input  logic [3:0]  mac0_tkeep,
  input  logic        mac0_tlast,
  input  logic        mac0_tuser,
  input  logic        mac0_tvalid,
  output logic        mac0_tready,
  input  logic [31:0] mac1_tdata,
  input  logic [3:0]  mac1_tkeep,
  input  logic        mac1_tlast,
  input  logic        mac1_tuser,
  input  logic        mac1_tvalid,
  output logic        mac1_tready,
  input  logic [31:0] mac2_tdata,
  input  logic [3:0]  mac2_tkeep,
  input  logic        mac2_tlast,
  input  logic        mac2_tuser,
  input  logic        mac2_tvalid,
  output logic        mac2_tready,
  input  logic [31:0] mac3_tdata,
  input  logic [3:0]  mac3_tkeep,
  input  logic        mac3_tlast,
  input  logic        mac3_tuser,
  input  logic        mac3_tvalid,
  output logic        mac3_tready,

  output logic [31:0] resend_tdata,
  output logic [3:0]  resend_tkeep,
  output logic        resend_tlast,
  output logic [1:0]  resend_tdest,
  output logic        resend_tvalid,
  input  logic        resend_tready,

  output logic [43:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic [3:0]  axi_awid,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_bvalid,
  output logic        axi_bready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  localparam int ROW_BITS = $clog2(BITMAP_ROWS);

  // The package allows 4 to 12 streams per port; any other value stops elaboration here.
  if ((STREAMS_PER_PORT < 4) || (STREAMS_PER_PORT > 12)) begin : g_streams_per_port_out_of_range
    streams_per_port_out_of_range u_refused ();
  end

  // Resets
  logic stop;
  logic datapath_reset_n;
  logic axi_reset_n;
  logic resend_reset_n;
  logic axi_idle;
  logic resend_idle;

  // Partition buses
  logic [3:0][31:0] mac_tdata;
  logic [3:0][3:0]  mac_tkeep;
  logic [3:0]       mac_tlast;
  logic [3:0]       mac_tuser;
  logic [3:0]       mac_tvalid;
  logic [3:0]       mac_tready;
  logic [3:0]       rd_req_valid;
  logic [3:0][10:0] rd_req_addr;
  logic [3:0]       rd_rsp_valid;
  logic [3:0][63:0] rd_rsp_data;
  logic [3:0]       desc_valid;
  logic [3:0]       desc_last;
  logic [3:0][31:0] desc_data;
  logic [3:0]       desc_ready;
  logic [3:0]       free_valid;
  logic [3:0][4:0]  free_page;
  logic [3:0]       release_valid;
  logic [3:0][3:0]  release_context;
  logic [7:0]       ring_in_data_register;
  logic             ring_in_valid_register;
  logic [5:0][7:0]  ring_data;
  logic [5:0]       ring_valid;

  // Configuration and status
  logic        resend_enable;
  logic [31:0] record_base;
  logic [7:0]  tick_cycles;
  logic [15:0] resend_timeout;
  logic [15:0] block_timeout;
  logic [31:0] record_count;
  logic [3:0]  read_latency;
  logic [8:0]  count_event;
  logic [16:0] now;

  // Arbiter to processor
  logic             descriptor_valid;
  logic [1:0]       descriptor_port;
  logic [12:0][31:0] descriptor_words;
  logic             descriptor_done;

  // Processor
  logic [STREAM_BITS-1:0] processor_stream;
  logic                   processor_block;
  logic                   processor_idle;
  logic                   entry_valid;
  logic [15:0]            entry_expected;
  logic [NUMBER_BITS-1:0] entry_first;
  logic                   previous_free;
  logic                   open_valid;
  logic [5:0]             open_slot;
  logic [15:0]            open_expected;
  logic [63:0]            open_block_id;
  logic                   count_valid;
  logic                   packet_seen;
  logic                   stream_opened;
  logic [NUMBER_BITS-1:0] next_number;
  logic                   assign_valid;
  logic [15:0]            assign_count;
  logic                   mark_valid;
  logic [NUMBER_BITS-1:0] mark_number;
  logic                   mark_accept;
  logic                   result_valid;
  logic [1:0]             result_kind;
  logic                   sweep_busy;
  logic                   processor_job_valid;
  logic [1:0]             processor_job_kind;
  logic [1:0]             processor_job_port;
  logic [5:0]             processor_job_slot;
  logic [15:0]            processor_job_index;
  logic [15:2]            processor_job_size;
  logic [10:0]            processor_job_length;
  logic [14:0]            processor_job_pages;
  logic [63:0]            processor_job_block_id;
  logic [319:0]           processor_job_body;
  logic                   drop_free_valid;
  logic [1:0]             drop_free_port;
  logic [4:0]             drop_free_page;
  logic                   drop_free_accept;

  // Block walk and release
  logic                   release_active;
  logic                   release_hold;
  logic [STREAM_BITS-1:0] walk_stream;
  logic [1:0]             walk_valid;
  logic [1:0][NUMBER_BITS-1:0] walk_first;
  logic [1:0][15:0]       walk_expected;
  logic [1:0][63:0]       walk_block_id;
  logic                   walk_current;
  logic                   resend_due;
  logic                   resend_deferred;
  logic                   resend_busy;
  logic                   resend_go;
  logic                   resend_done;
  logic                   release_job_valid;
  logic [5:0]             release_job_slot;
  logic [7:0]             release_job_status;
  logic [63:0]            release_job_block_id;
  logic [63:0]            release_job_counts;
  logic                   release_pulse;
  logic [1:0]             release_port;
  logic [3:0]             release_context_out;
  logic                   jump_valid;
  logic [NUMBER_BITS-1:0] jump_target;
  logic                   jump_accept;

  // Bitmap queries of the walked stream
  logic [NUMBER_BITS-1:0] query_base;
  logic [NUMBER_BITS-1:0] query_scan_end;
  logic                   query_received;
  logic                   scan_valid;
  logic [ROW_BITS-1:0]    scan_row;
  logic                   scan_accept;
  logic                   scan_result_valid;
  logic [63:0]            scan_result;

  // Scatter jobs
  logic                   job_valid;
  logic [1:0]             job_kind;
  logic [STREAM_BITS-1:0] job_stream;
  logic [5:0]             job_slot;
  logic [7:0]             job_status;
  logic [63:0]            job_block_id;
  logic [319:0]           job_body;
  logic                   job_accept;
  logic                   read_free_valid;
  logic [1:0]             read_free_port;
  logic [4:0]             read_free_page;

  // Ring node accesses
  logic                   table_request;
  logic                   table_write;
  logic [9:0]             table_index;
  logic [31:0]            table_write_data;
  logic                   table_done;
  logic [31:0]            table_read_data;
  logic                   config_request;
  logic                   config_write;
  logic [15:0]            config_address;
  logic [31:0]            config_write_data;
  logic                   config_done;
  logic                   config_error;
  logic [31:0]            config_read_data;

  // Event counts
  logic not_open_event;
  logic malformed_event;
  logic duplicate_event;
  logic ahead_event;
  logic request_event;
  logic complete_event;
  logic timed_out_event;
  logic packet_written;
  logic response_error;

  // Fixed AXI4 fields: 8-byte beats, incrementing bursts, ID 0
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'd1;
  assign axi_awid = 4'd0;

  // The top's own chains are stitched by the layout flow
  assign scan_out[15:0] = '0;

  core_reset_controller u_reset (
    .clock           (core_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .axi_idle        (axi_idle),
    .resend_idle     (resend_idle),
    .stop            (stop),
    .datapath_reset_n(datapath_reset_n),
    .axi_reset_n     (axi_reset_n),
    .resend_reset_n  (resend_reset_n)
  );

  // Port partitions
  assign mac_tdata = {mac3_tdata, mac2_tdata, mac1_tdata, mac0_tdata};
  assign mac_tkeep = {mac3_tkeep, mac2_tkeep, mac1_tkeep, mac0_tkeep};
  assign mac_tlast = {mac3_tlast, mac2_tlast, mac1_tlast, mac0_tlast};
  assign mac_tuser = {mac3_tuser, mac2_tuser, mac1_tuser, mac0_tuser};
  assign mac_tvalid = {mac3_tvalid, mac2_tvalid, mac1_tvalid, mac0_tvalid};
  assign {mac3_tready, mac2_tready, mac1_tready, mac0_tready} = mac_tready;

  // Ring input register, without a reset like the ring stops' own input registers. A frame that starts in the
  // first ring cycle after ring_rst_n rises then reaches u_port0 a cycle later, once its ring stop is out of reset.
  always_ff @(posedge ring_clk) begin
    ring_in_data_register <= ring_in_data;
    ring_in_valid_register <= ring_in_valid;
  end

  // Ring hops: in, port 0, port 1, top node, port 2, port 3, out
  assign ring_data[0] = ring_in_data_register;
  assign ring_valid[0] = ring_in_valid_register;
  assign ring_out_data = ring_data[5];
  assign ring_out_valid = ring_valid[5];

  for (genvar port = 0; port < 4; port++) begin : g_port
    localparam int RING_IN = (port < 2) ? port : port + 1;

    sre_port u_port (
      .core_clk       (core_clk),
      .ring_clk       (ring_clk),
      .core_rst_n     (core_rst_n),
      .ring_rst_n     (ring_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[16 * port + 16 +: 16]),
      .scan_out       (scan_out[16 * port + 16 +: 16]),
      .mac_tdata      (mac_tdata[port]),
      .mac_tkeep      (mac_tkeep[port]),
      .mac_tlast      (mac_tlast[port]),
      .mac_tuser      (mac_tuser[port]),
      .mac_tvalid     (mac_tvalid[port]),
      .mac_tready     (mac_tready[port]),
      .rd_req_valid   (rd_req_valid[port]),
      .rd_req_addr    (rd_req_addr[port]),
      .rd_rsp_valid   (rd_rsp_valid[port]),
      .rd_rsp_data    (rd_rsp_data[port]),
      .desc_valid     (desc_valid[port]),
      .desc_last      (desc_last[port]),
      .desc_data      (desc_data[port]),
      .desc_ready     (desc_ready[port]),
      .free_valid     (free_valid[port]),
      .free_page      (free_page[port]),
      .release_valid  (release_valid[port]),
      .release_context(release_context[port]),
      .ring_in_data   (ring_data[RING_IN]),
      .ring_in_valid  (ring_valid[RING_IN]),
      .ring_out_data  (ring_data[RING_IN + 1]),
      .ring_out_valid (ring_valid[RING_IN + 1])
    );
  end

  // Register ring node and registers
  top_ring_node u_ring_node (
    .core_clock       (core_clk),
    .core_reset_n     (datapath_reset_n),
    .ring_clock       (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .ring_in_data     (ring_data[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_out_data    (ring_data[3]),
    .ring_out_valid   (ring_valid[3]),
    .resend_enable    (resend_enable),
    .record_base      (record_base),
    .tick_cycles      (tick_cycles),
    .resend_timeout   (resend_timeout),
    .block_timeout    (block_timeout),
    .record_count     (record_count),
    .read_latency     (read_latency),
    .count_event      (count_event),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .config_request   (config_request),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_write_data(config_write_data),
    .config_done      (config_done),
    .config_error     (config_error),
    .config_read_data (config_read_data)
  );

  // Events are registered on their way to the counters, so that the processor's ID checks behind the stream select
  // and the 32-bit increments do not share a cycle
  always_ff @(posedge core_clk or negedge datapath_reset_n) begin
    if (!datapath_reset_n) begin
      count_event <= '0;
    end else begin
      count_event <= {response_error, packet_written, timed_out_event, complete_event, request_event,
                      ahead_event, duplicate_event, malformed_event, not_open_event};
    end
  end

  tick_counter u_tick (
    .clock      (core_clk),
    .reset_n    (datapath_reset_n),
    .tick_cycles(tick_cycles),
    .now        (now)
  );

  // Descriptors
  descriptor_arbiter u_arbiter (
    .clock           (core_clk),
    .reset_n         (datapath_reset_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_last       (desc_last),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .descriptor_valid(descriptor_valid),
    .descriptor_port (descriptor_port),
    .descriptor_words(descriptor_words),
    .descriptor_done (descriptor_done)
  );

  packet_processor u_processor (
    .clock           (core_clk),
    .reset_n         (datapath_reset_n),
    .descriptor_valid(descriptor_valid),
    .descriptor_port (descriptor_port),
    .descriptor_words(descriptor_words),
    .descriptor_done (descriptor_done),
    .stream          (processor_stream),
    .block           (processor_block),
    .idle            (processor_idle),
    .release_hold    (release_hold),
    .entry_valid     (entry_valid),
    .entry_expected  (entry_expected),
    .entry_first     (entry_first),
    .previous_free   (previous_free),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .open_expected   (open_expected),
    .open_block_id   (open_block_id),
    .count_valid     (count_valid),
    .packet_seen     (packet_seen),
    .assign_valid    (assign_valid),
    .assign_count    (assign_count),
    .mark_valid      (mark_valid),
    .mark_number     (mark_number),
    .mark_accept     (mark_accept),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .sweep_busy      (sweep_busy),
    .job_valid       (processor_job_valid),
    .job_kind        (processor_job_kind),
    .job_port        (processor_job_port),
    .job_slot        (processor_job_slot),
    .job_packet_index(processor_job_index),
    .job_payload_size(processor_job_size),
    .job_length      (processor_job_length),
    .job_pages       (processor_job_pages),
    .job_block_id    (processor_job_block_id),
    .job_record_body (processor_job_body),
    .job_accept      (job_accept && !release_active),
    .drop_free_valid (drop_free_valid),
    .drop_free_port  (drop_free_port),
    .drop_free_page  (drop_free_page),
    .drop_free_accept(drop_free_accept),
    .not_open_event  (not_open_event),
    .malformed_event (malformed_event),
    .duplicate_event (duplicate_event),
    .ahead_event     (ahead_event)
  );

  packet_bitmap u_bitmap (
    .clock                (core_clk),
    .reset_n              (datapath_reset_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .processor_stream     (processor_stream),
    .processor_next_number(next_number),
    .assign_valid         (assign_valid),
    .assign_count         (assign_count),
    .mark_valid           (mark_valid),
    .mark_number          (mark_number),
    .mark_accept          (mark_accept),
    .result_valid         (result_valid),
    .result_kind          (result_kind),
    .sweep_busy           (sweep_busy),
    .jump_valid           (jump_valid),
    .jump_stream          (walk_stream),
    .jump_target          (jump_target),
    .jump_accept          (jump_accept),
    .query_stream         (walk_stream),
    .query_base           (query_base),
    .query_scan_end       (query_scan_end),
    .query_received       (query_received),
    .scan_valid           (scan_valid),
    .scan_stream          (walk_stream),
    .scan_row             (scan_row),
    .scan_accept          (scan_accept),
    .scan_result_valid    (scan_result_valid),
    .scan_result          (scan_result)
  );

  // A leader that opens a block in a stream with none open starts the stream's resend timer
  assign stream_opened = open_valid && !entry_valid;

  block_release u_release (
    .clock           (core_clk),
    .reset_n         (datapath_reset_n),
    .scan_en         (scan_en),
    .now             (now),
    .block_timeout   (block_timeout),
    .processor_stream(processor_stream),
    .processor_block (processor_block),
    .processor_idle  (processor_idle),
    .entry_valid     (entry_valid),
    .entry_expected  (entry_expected),
    .entry_first     (entry_first),
    .previous_free   (previous_free),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .open_expected   (open_expected),
    .open_first      (next_number),
    .open_block_id   (open_block_id),
    .count_valid     (count_valid),
    .release_active  (release_active),
    .release_hold    (release_hold),
    .walk_stream     (walk_stream),
    .walk_valid      (walk_valid),
    .walk_first      (walk_first),
    .walk_expected   (walk_expected),
    .walk_block_id   (walk_block_id),
    .walk_current    (walk_current),
    .resend_due      (resend_due),
    .resend_deferred (resend_deferred),
    .resend_busy     (resend_busy),
    .resend_go       (resend_go),
    .resend_done     (resend_done),
    .job_valid       (release_job_valid),
    .job_slot        (release_job_slot),
    .job_status      (release_job_status),
    .job_block_id    (release_job_block_id),
    .job_counts      (release_job_counts),
    .job_accept      (job_accept && release_active),
    .release_pulse   (release_pulse),
    .release_port    (release_port),
    .release_context (release_context_out),
    .jump_valid      (jump_valid),
    .jump_target     (jump_target),
    .jump_accept     (jump_accept),
    .sweep_busy      (sweep_busy),
    .complete_event  (complete_event),
    .timed_out_event (timed_out_event)
  );

  resend_generator u_resend (
    .clock            (core_clk),
    .reset_n          (datapath_reset_n),
    .sequencer_reset_n(resend_reset_n),
    .stop             (stop),
    .scan_en          (scan_en),
    .resend_enable    (resend_enable),
    .now              (now),
    .resend_timeout   (resend_timeout),
    .processor_stream (processor_stream),
    .packet_seen      (packet_seen),
    .stream_opened    (stream_opened),
    .walk_stream      (walk_stream),
    .walk_valid       (walk_valid),
    .walk_first       (walk_first),
    .walk_expected    (walk_expected),
    .walk_block_id    (walk_block_id),
    .walk_current     (walk_current),
    .resend_due       (resend_due),
    .resend_deferred  (resend_deferred),
    .resend_busy      (resend_busy),
    .resend_go        (resend_go),
    .resend_done      (resend_done),
    .query_base       (query_base),
    .query_scan_end   (query_scan_end),
    .query_received   (query_received),
    .scan_valid       (scan_valid),
    .scan_row         (scan_row),
    .scan_accept      (scan_accept),
    .scan_result_valid(scan_result_valid),
    .scan_result      (scan_result),
    .config_request   (config_request),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_write_data(config_write_data),
    .config_done      (config_done),
    .config_error     (config_error),
    .config_read_data (config_read_data),
    .resend_tdata     (resend_tdata),
    .resend_tkeep     (resend_tkeep),
    .resend_tlast     (resend_tlast),
    .resend_tdest     (resend_tdest),
    .resend_tvalid    (resend_tvalid),
    .resend_tready    (resend_tready),
    .sequencer_idle   (resend_idle),
    .request_event    (request_event)
  );

  // Scatter jobs: completion records while a release holds the processor, its own jobs otherwise
  assign job_valid = release_active ? release_job_valid : processor_job_valid;
  assign job_kind = release_active ? 2'd2 : processor_job_kind;
  assign job_stream = release_active ? walk_stream : processor_stream;
  assign job_slot = release_active ? release_job_slot : processor_job_slot;
  assign job_status = release_active ? release_job_status : 8'd0;
  assign job_block_id = release_active ? release_job_block_id : processor_job_block_id;
  assign job_body = release_active ? {256'd0, release_job_counts} : processor_job_body;

  scatter_engine u_scatter (
    .clock            (core_clk),
    .reset_n          (datapath_reset_n),
    .sequencer_reset_n(axi_reset_n),
    .stop             (stop),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_port         (processor_job_port),
    .job_stream       (job_stream),
    .job_slot         (job_slot),
    .job_packet_index (processor_job_index),
    .job_payload_size (processor_job_size),
    .job_length       (processor_job_length),
    .job_pages        (processor_job_pages),
    .job_record_status(job_status),
    .job_block_id     (job_block_id),
    .job_record_body  (job_body),
    .job_accept       (job_accept),
    .record_base      (record_base),
    .record_count     (record_count),
    .read_latency     (read_latency),
    .packet_written   (packet_written),
    .response_error   (response_error),
    .writes_complete  (axi_idle),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .rd_req_valid     (rd_req_valid),
    .rd_req_addr      (rd_req_addr),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .page_free_valid  (read_free_valid),
    .page_free_port   (read_free_port),
    .page_free_page   (read_free_page),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready)
  );

  partition_return u_return (
    .clock             (core_clk),
    .reset_n           (datapath_reset_n),
    .read_free_valid   (read_free_valid),
    .read_free_port    (read_free_port),
    .read_free_page    (read_free_page),
    .drop_free_valid   (drop_free_valid),
    .drop_free_port    (drop_free_port),
    .drop_free_page    (drop_free_page),
    .drop_free_accept  (drop_free_accept),
    .release_pulse     (release_pulse),
    .release_port      (release_port),
    .release_context_in(release_context_out),
    .free_valid        (free_valid),
    .free_page         (free_page),
    .release_valid     (release_valid),
    .release_context   (release_context)
  );

endmodule
