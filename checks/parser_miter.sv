// Miter of the frame parser against a copy with one length check's load enable changed
module parser_miter
  import sre_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic [31:0]                 mac_tdata,
  input  logic [3:0]                  mac_tkeep,
  input  logic                        mac_tlast,
  input  logic                        mac_tuser,
  input  logic                        mac_tvalid,
  input  logic                        port_enable,
  input  logic [15:0]                 mac_high,
  input  logic [31:0]                 mac_low,
  input  logic [31:0]                 ip_address,
  input  logic [15:0]                 udp_port,
  input  logic [19:0]                 hash_seed,
  input  logic [31:0]                 context_tag_ip,
  input  logic [15:0]                 context_tag_port,
  input  logic                        context_tag_valid,
  input  logic [15:2]                 context_payload_size,
  input  logic [STREAMS_PER_PORT-1:0] tag_port_written,
  input  logic [5:0]                  free_count,
  input  logic [4:0]                  allocated_page,
  input  logic                        record_ready,
  input  logic                        leader_space
);

  gvsp_parser u_original (
    .*,
    .mac_tready          (),
    .config_commit       (),
    .context_index       (),
    .allocate            (),
    .free_mask           (),
    .write_valid         (),
    .write_address       (),
    .write_data          (),
    .record_valid        (),
    .record_clear        (),
    .record_type         (),
    .record_context      (),
    .record_miss         (),
    .record_no_page      (),
    .record_block_id     (),
    .record_packet_id    (),
    .record_length       (),
    .record_page_count   (),
    .record_pages        (),
    .record_payload_size (),
    .leader_word_load    (),
    .leader_word_data    (),
    .drop_valid          (),
    .drop_cause          ()
  );

  gvsp_parser_mutant u_mutant (
    .*,
    .mac_tready          (),
    .config_commit       (),
    .context_index       (),
    .allocate            (),
    .free_mask           (),
    .write_valid         (),
    .write_address       (),
    .write_data          (),
    .record_valid        (),
    .record_clear        (),
    .record_type         (),
    .record_context      (),
    .record_miss         (),
    .record_no_page      (),
    .record_block_id     (),
    .record_packet_id    (),
    .record_length       (),
    .record_page_count   (),
    .record_pages        (),
    .record_payload_size (),
    .leader_word_load    (),
    .leader_word_data    (),
    .drop_valid          (),
    .drop_cause          ()
  );

  // Every register of the parser but the four length checks and drop_cause
`define PARSER_STATE(unit) { \
    unit.mac_tready, unit.beat_valid, unit.beat_data, unit.beat_keep, unit.beat_last, unit.beat_user, \
    unit.discard, unit.in_frame, unit.beat_index, \
    unit.frame_enabled, unit.mac_unicast_first, unit.mac_broadcast_first, unit.mac_ok, unit.type_ok, \
    unit.version_ok, unit.fragment_ok, unit.protocol_ok, unit.destination_high_ok, unit.destination_ok, \
    unit.udp_port_ok, unit.udp_checksum_used, unit.status_ok, unit.extended_id, unit.packet_format, \
    unit.total_length, unit.source_ip, unit.source_port, unit.udp_length, unit.block_id, unit.packet_id, \
    unit.data_end, unit.sum_valid, unit.sum_first, unit.sum_last, unit.sum_data, unit.sum_udp_lanes, \
    unit.sum_ip_words, unit.add_valid, unit.add_first, unit.add_last, unit.udp_beat_sum, unit.ip_beat_sum, \
    unit.accumulated, unit.ip_accumulator, unit.udp_accumulator, \
    unit.end_flags, unit.frame_bytes, unit.added_flags, unit.added_bytes, unit.accumulated_flags, \
    unit.accumulated_bytes, unit.checked_flags, unit.checked_bytes, unit.verdict_flags, \
    unit.length_checked, unit.ip_fold, unit.udp_fold, unit.folded, unit.ip_sum_ok, unit.udp_sum_ok, \
    unit.hash_first, unit.hash_second, unit.hash_third, unit.context_index, unit.hash_value, \
    unit.tag_match, unit.frame_payload_size, unit.clear_pending, unit.frame_clear, \
    unit.payload_length, unit.payload_length_ok, unit.pages_needed, unit.allocation_check, \
    unit.allocation_left, unit.page_count, unit.pages[0], unit.pages[1], unit.pages[2], unit.pages_held, \
    unit.no_page, unit.payload_end_beat, unit.payload_end_high_lane, unit.payload_present, \
    unit.flush_pending, unit.pending_low, unit.pending_middle, unit.word_index, unit.write_valid, \
    unit.write_address, unit.write_data, unit.capturing, unit.leader_sizes_ok, unit.drop_valid}

`define LENGTH_CHECKS(unit) {unit.total_length_ok, unit.udp_length_ok, unit.gvsp_length_ok, unit.leader_length_ok}

  // Common start in reset
  // Registers without a reset start at any value, the same in both copies.
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
      assume (`PARSER_STATE(u_original) == `PARSER_STATE(u_mutant));
      assume (`LENGTH_CHECKS(u_original) == `LENGTH_CHECKS(u_mutant));
      assume (u_original.drop_cause == u_mutant.drop_cause);
    end
  end

  // Outputs
  // drop_cause loads in every cycle, but the port reads it only with drop_valid. DROP_CAUSE_EVERY_CYCLE
  // compares it in every cycle.
`define PARSER_OUTPUTS(unit) { \
    unit.mac_tready, unit.config_commit, unit.context_index, unit.allocate, unit.free_mask, \
    unit.write_valid, unit.write_address, unit.write_data, unit.record_valid, unit.record_clear, \
    unit.record_type, unit.record_context, unit.record_miss, unit.record_no_page, unit.record_block_id, \
    unit.record_packet_id, unit.record_length, unit.record_page_count, unit.record_pages, \
    unit.record_payload_size, unit.leader_word_load, unit.leader_word_data, unit.drop_valid}

  always_comb begin
    outputs_equal: assert (`PARSER_OUTPUTS(u_original) == `PARSER_OUTPUTS(u_mutant));
`ifdef DROP_CAUSE_EVERY_CYCLE
    drop_cause_equal: assert (u_original.drop_cause == u_mutant.drop_cause);
`else
    drop_cause_equal: assert (!u_original.drop_valid || (u_original.drop_cause == u_mutant.drop_cause));
`endif
  end

`ifdef INVARIANTS
  // Invariants for the induction
  // Each flag of the frame end's pipeline follows a last beat that cleared beat_index, which grows by
  // at most one a cycle, so udp_length (beat 9) cannot change from the length checks to the verdict.
  logic [15:0] udp_length;
  logic        gvsp_length_long;

  assign udp_length = u_original.udp_length;
  assign gvsp_length_long = udp_length >= 16'd28;

  always_comb begin
    state_equal: assert (`PARSER_STATE(u_original) == `PARSER_STATE(u_mutant));
    other_checks_equal: assert ({u_original.total_length_ok, u_original.udp_length_ok, u_original.leader_length_ok}
                                == {u_mutant.total_length_ok, u_mutant.udp_length_ok, u_mutant.leader_length_ok});

    sum_last_index: assert (!u_original.sum_last || (u_original.beat_index == 12'd0));
    add_last_index: assert (!u_original.add_last || (u_original.beat_index <= 12'd1));
    accumulated_index: assert (!u_original.accumulated || (u_original.beat_index <= 12'd2));
    length_checked_index: assert (!u_original.length_checked || (u_original.beat_index <= 12'd3));
    folded_index: assert (!u_original.folded || (u_original.beat_index <= 12'd4));

    mutant_at_length_checked: assert (!u_original.length_checked || (u_mutant.gvsp_length_ok == gvsp_length_long));
    original_at_verdict: assert (!u_original.folded || (u_original.gvsp_length_ok == gvsp_length_long));
    mutant_at_verdict: assert (!u_original.folded || (u_mutant.gvsp_length_ok == gvsp_length_long));
  end
`endif

endmodule
