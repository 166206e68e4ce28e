// Port partition: parser, stream lookup, page allocator, payload buffer,
// descriptor builder and ring node of one MAC port.
module sre_port
  import sre_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic [31:0] mac_tdata,
  input  logic [3:0]  mac_tkeep,
  input  logic        mac_tlast,
  input  logic        mac_tuser,
  input  logic        mac_tvalid,
  output logic        mac_tready,

  input  logic        rd_req_valid,
  input  logic [10:0] rd_req_addr,
  output logic        rd_rsp_valid,
  output logic [63:0] rd_rsp_data,

  output logic        desc_valid,
  output logic        desc_last,
  output logic [31:0] desc_data,
  input  logic        desc_ready,

  input  logic        free_valid,
  input  logic [4:0]  free_page,
  input  logic        release_valid,
  input  logic [3:0]  release_context,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  // Streams per port outside 4 to 12 stop the elaboration here
  if ((STREAMS_PER_PORT < 4) || (STREAMS_PER_PORT > 12)) begin : g_size_check
    streams_per_port_must_be_4_to_12 u_size_check ();
  end

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // Resets: the datapath is cleared three core cycles after core_rst_n falls
  logic core_reset_n;
  logic ring_reset_n;

  reset_synchronizer #(.STAGES(3)) u_core_reset (
    .clock       (core_clk),
    .test_mode   (test_mode),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer #(.STAGES(2)) u_ring_reset (
    .clock       (ring_clk),
    .test_mode   (test_mode),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n)
  );

  // Configuration
  logic                              port_enable;
  logic [15:0]                       mac_high;
  logic [31:0]                       mac_low;
  logic [31:0]                       ip_address;
  logic [15:0]                       udp_port;
  logic [19:0]                       hash_seed;
  logic                              config_commit;
  logic [CONTEXT_BITS-1:0]           context_index;
  logic [31:0]                       context_tag_ip;
  logic [15:0]                       context_tag_port;
  logic                              context_tag_valid;
  logic [15:2]                       context_payload_size;
  logic [STREAMS_PER_PORT-1:0]       tag_port_written;
  logic                              credit_add_valid;
  logic [CONTEXT_BITS-1:0]           credit_add_context;
  logic [6:0]                        credit_add_value;
  logic [STREAMS_PER_PORT-1:0][6:0]  credit;

  // Pages
  logic [5:0]                        free_count;
  logic [4:0]                        allocated_page;
  logic                              allocate;
  logic [31:0]                       parser_free_mask;
  logic [31:0]                       lookup_free_mask;

  // Payload writes
  logic                              write_valid;
  logic [10:0]                       write_address;
  logic [63:0]                       write_data;

  // Records
  logic                              record_ready;
  logic                              record_valid;
  logic                              record_clear;
  logic [1:0]                        record_type;
  logic [CONTEXT_BITS-1:0]           record_context;
  logic                              record_miss;
  logic                              record_no_page;
  logic [63:0]                       record_block_id;
  logic [31:0]                       record_packet_id;
  logic [10:0]                       record_length;
  logic [1:0]                        record_page_count;
  logic [14:0]                       record_pages;
  logic [15:2]                       record_payload_size;

  // Leaders
  logic                              leader_space;
  logic [4:0]                        leader_word_load;
  logic [63:0]                       leader_word_data;
  logic                              leader_commit;
  logic                              expected_ready;
  logic [15:0]                       expected_value;
  logic                              expected_value_ok;
  logic                              expected_taken;
  logic                              leader_release;
  logic                              leader_drop;
  logic                              leader_done;
  logic [15:0]                       leader_payload_type;
  logic [63:0]                       leader_timestamp;
  logic [31:0]                       leader_pixel_format;
  logic [31:0]                       leader_size_x;
  logic [31:0]                       leader_size_y;
  logic [31:0]                       leader_offset_x;
  logic [31:0]                       leader_offset_y;
  logic [31:0]                       leader_padding;

  // Counter events
  logic                              parser_event_valid;
  logic [3:0]                        parser_event_cause;
  logic                              lookup_event_valid;
  logic [3:0]                        lookup_event_cause;
  logic [CONTEXT_BITS-1:0]           lookup_event_context;

  // Descriptors
  logic                              descriptor_ready;
  logic                              descriptor_valid;
  logic [1:0]                        descriptor_type;
  logic [CONTEXT_BITS-1:0]           descriptor_context;
  logic                              descriptor_previous;
  logic [1:0]                        descriptor_page_count;
  logic [14:0]                       descriptor_pages;
  logic [HOST_SLOT_BITS-1:0]         descriptor_slot;
  logic [31:0]                       descriptor_packet_id;
  logic [15:2]                       descriptor_payload_size;
  logic [10:0]                       descriptor_length;
  logic [63:0]                       descriptor_block_id;
  logic [15:0]                       descriptor_expected;

  gvsp_parser u_parser (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .mac_tdata            (mac_tdata),
    .mac_tkeep            (mac_tkeep),
    .mac_tlast            (mac_tlast),
    .mac_tuser            (mac_tuser),
    .mac_tvalid           (mac_tvalid),
    .mac_tready           (mac_tready),
    .port_enable          (port_enable),
    .mac_high             (mac_high),
    .mac_low              (mac_low),
    .ip_address           (ip_address),
    .udp_port             (udp_port),
    .hash_seed            (hash_seed),
    .config_commit        (config_commit),
    .context_index        (context_index),
    .context_tag_ip       (context_tag_ip),
    .context_tag_port     (context_tag_port),
    .context_tag_valid    (context_tag_valid),
    .context_payload_size (context_payload_size),
    .tag_port_written     (tag_port_written),
    .free_count           (free_count),
    .allocated_page       (allocated_page),
    .allocate             (allocate),
    .free_mask            (parser_free_mask),
    .write_valid          (write_valid),
    .write_address        (write_address),
    .write_data           (write_data),
    .record_ready         (record_ready),
    .record_valid         (record_valid),
    .record_clear         (record_clear),
    .record_type          (record_type),
    .record_context       (record_context),
    .record_miss          (record_miss),
    .record_no_page       (record_no_page),
    .record_block_id      (record_block_id),
    .record_packet_id     (record_packet_id),
    .record_length        (record_length),
    .record_page_count    (record_page_count),
    .record_pages         (record_pages),
    .record_payload_size  (record_payload_size),
    .leader_space         (leader_space),
    .leader_word_load     (leader_word_load),
    .leader_word_data     (leader_word_data),
    .drop_valid           (parser_event_valid),
    .drop_cause           (parser_event_cause)
  );

  assign leader_commit = record_valid && (record_type == DESC_LEADER);
  assign leader_release = leader_drop || leader_done;

  leader_queue u_leaders (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .capture_ready       (leader_space),
    .word_load           (leader_word_load),
    .word_data           (leader_word_data),
    .commit              (leader_commit),
    .commit_payload_size (record_payload_size),
    .expected_ready      (expected_ready),
    .expected            (expected_value),
    .expected_ok         (expected_value_ok),
    .expected_taken      (expected_taken),
    .release_entry       (leader_release),
    .leader_payload_type (leader_payload_type),
    .leader_timestamp    (leader_timestamp),
    .leader_pixel_format (leader_pixel_format),
    .leader_size_x       (leader_size_x),
    .leader_size_y       (leader_size_y),
    .leader_offset_x     (leader_offset_x),
    .leader_offset_y     (leader_offset_y),
    .leader_padding      (leader_padding)
  );

  stream_lookup u_lookup (
    .clock                   (core_clk),
    .reset_n                 (core_reset_n),
    .scan_en                 (scan_en),
    .record_valid            (record_valid),
    .record_clear            (record_clear),
    .record_type             (record_type),
    .record_context          (record_context),
    .record_miss             (record_miss),
    .record_no_page          (record_no_page),
    .record_block_id         (record_block_id),
    .record_packet_id        (record_packet_id),
    .record_length           (record_length),
    .record_page_count       (record_page_count),
    .record_pages            (record_pages),
    .record_payload_size     (record_payload_size),
    .record_ready            (record_ready),
    .expected_ready          (expected_ready),
    .expected_value          (expected_value),
    .expected_value_ok       (expected_value_ok),
    .expected_taken          (expected_taken),
    .leader_drop             (leader_drop),
    .release_valid           (release_valid),
    .release_context         (release_context),
    .credit_add_valid        (credit_add_valid),
    .credit_add_context      (credit_add_context),
    .credit_add_value        (credit_add_value),
    .credit                  (credit),
    .event_valid             (lookup_event_valid),
    .event_cause             (lookup_event_cause),
    .event_context           (lookup_event_context),
    .free_mask               (lookup_free_mask),
    .descriptor_ready        (descriptor_ready),
    .descriptor_valid        (descriptor_valid),
    .descriptor_type         (descriptor_type),
    .descriptor_context      (descriptor_context),
    .descriptor_previous     (descriptor_previous),
    .descriptor_page_count   (descriptor_page_count),
    .descriptor_pages        (descriptor_pages),
    .descriptor_slot         (descriptor_slot),
    .descriptor_packet_id    (descriptor_packet_id),
    .descriptor_payload_size (descriptor_payload_size),
    .descriptor_length       (descriptor_length),
    .descriptor_block_id     (descriptor_block_id),
    .descriptor_expected     (descriptor_expected)
  );

  descriptor_builder u_descriptor (
    .clock                   (core_clk),
    .reset_n                 (core_reset_n),
    .scan_en                 (scan_en),
    .desc_ready              (desc_ready),
    .desc_valid              (desc_valid),
    .desc_last               (desc_last),
    .desc_data               (desc_data),
    .descriptor_valid        (descriptor_valid),
    .descriptor_type         (descriptor_type),
    .descriptor_context      (descriptor_context),
    .descriptor_previous     (descriptor_previous),
    .descriptor_page_count   (descriptor_page_count),
    .descriptor_pages        (descriptor_pages),
    .descriptor_slot         (descriptor_slot),
    .descriptor_packet_id    (descriptor_packet_id),
    .descriptor_payload_size (descriptor_payload_size),
    .descriptor_length       (descriptor_length),
    .descriptor_block_id     (descriptor_block_id),
    .descriptor_expected     (descriptor_expected),
    .descriptor_ready        (descriptor_ready),
    .leader_payload_type     (leader_payload_type),
    .leader_timestamp        (leader_timestamp),
    .leader_pixel_format     (leader_pixel_format),
    .leader_size_x           (leader_size_x),
    .leader_size_y           (leader_size_y),
    .leader_offset_x         (leader_offset_x),
    .leader_offset_y         (leader_offset_y),
    .leader_padding          (leader_padding),
    .leader_done             (leader_done)
  );

  page_allocator u_pages (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .free_valid       (free_valid),
    .free_page        (free_page),
    .parser_free_mask (parser_free_mask),
    .lookup_free_mask (lookup_free_mask),
    .allocate         (allocate),
    .allocated_page   (allocated_page),
    .free_count       (free_count)
  );

  payload_buffer u_buffer (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rd_req_valid  (rd_req_valid),
    .rd_req_addr   (rd_req_addr),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_data   (rd_rsp_data),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  port_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_reset_n         (ring_reset_n),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .config_commit        (config_commit),
    .port_enable          (port_enable),
    .mac_high             (mac_high),
    .mac_low              (mac_low),
    .ip_address           (ip_address),
    .udp_port             (udp_port),
    .hash_seed            (hash_seed),
    .lookup_index         (context_index),
    .lookup_tag_ip        (context_tag_ip),
    .lookup_tag_port      (context_tag_port),
    .lookup_tag_valid     (context_tag_valid),
    .lookup_payload_size  (context_payload_size),
    .tag_port_written     (tag_port_written),
    .credit_add_valid     (credit_add_valid),
    .credit_add_context   (credit_add_context),
    .credit_add_value     (credit_add_value),
    .credit               (credit),
    .free_count           (free_count),
    .parser_event_valid   (parser_event_valid),
    .parser_event_cause   (parser_event_cause),
    .lookup_event_valid   (lookup_event_valid),
    .lookup_event_cause   (lookup_event_cause),
    .lookup_event_context (lookup_event_context)
  );

endmodule
