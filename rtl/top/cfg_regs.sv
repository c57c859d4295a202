// Register block

module cfg_regs #(
  parameter int CONTEXTS = 4
) (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        rate_b,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic [15:0] port_enable,
  output logic [15:0] retry_timeout,
  output logic [15:0] group_wait,
  input  logic [3:0]  fec_on_half,
  input  logic        switching,
  input  logic [4:0]  corrected_count,
  input  logic        uncorrectable_event,
  input  logic        crc_fail_event,
  input  logic        nak_event,
  input  logic        replay_event,
  input  logic        clk_pcs,
  input  logic [3:0]  writer_rst_n,
  input  logic [3:0]  drop_event
);

  localparam logic [31:0] BLOCK_ID = 32'h4B46_0001;

  localparam logic [5:0] WORD_ID            = 6'h00;
  localparam logic [5:0] WORD_CONTROL       = 6'h01;
  localparam logic [5:0] WORD_PORT_ENABLE   = 6'h02;
  localparam logic [5:0] WORD_RETRY_TIMEOUT = 6'h03;
  localparam logic [5:0] WORD_GROUP_WAIT    = 6'h04;
  localparam logic [5:0] WORD_STATUS        = 6'h05;
  localparam logic [5:0] WORD_FIRST_COUNTER = 6'h08;
  localparam logic [5:0] WORD_LAST_COUNTER  = 6'h0D;

  typedef enum logic [2:0] {
    BOOT,
    IDLE,
    SETTING,
    SNAPSHOT,
    ANSWER
  } cfg_state_t;

  cfg_state_t  state;
  logic        host_waiting;
  logic [15:0] port_enable_cfg;
  logic [15:0] retry_timeout_cfg;
  logic [15:0] group_wait_cfg;
  logic        setting_toggle;
  logic        setting_echo;
  logic        setting_seen;
  logic        setting_done;
  logic        snapshot_toggle;
  logic        snapshot_echo;
  logic        snapshot_seen;
  logic        snapshot_done;
  logic [2:0]  snapshot_select;
  logic [31:0] snapshot;
  logic [5:0]  word;
  logic        counter_word;
  logic        setting_word;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [3:0]  on_half_cfg;
  logic        switching_cfg;
  logic        core_ready_cfg;
  logic        pcs_ready_cfg;
  logic        setting_echo_next;
  logic        snapshot_echo_next;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic [31:0] dropped;
  logic [31:0] crc_fail;
  logic [31:0] nak_sent;
  logic [31:0] replays;
  logic [4:0]  corrected_q;
  logic        uncorrectable_q;
  logic        crc_fail_q;
  logic        nak_q;
  logic        replay_q;
  logic [1:0][3:0] drop_pair;
  logic [4:0]  drop_sum;
  logic [3:0]  writer_ready;

  logic [3:0][2:0] drop_gray;
  logic [3:0][2:0] drop_gray_core;
  logic [3:0][2:0] drop_gray_late;
  logic [3:0][2:0] drop_binary;
  logic [3:0][2:0] drop_last;
  logic [3:0][2:0] drop_delta;
  logic [3:0][2:0] drop_delta_q;

  // Decode
  // Collect the byte address and the upper write half for lint only, because
  // registers are whole words and settings are 16 bits wide
  logic [17:0] unused_bits;

  assign unused_bits  = {cfg_addr[1:0], cfg_wdata[31:16]};
  assign word         = cfg_addr[7:2];
  assign counter_word = (word >= WORD_FIRST_COUNTER) && (word <= WORD_LAST_COUNTER);
  assign setting_word = (word == WORD_PORT_ENABLE) || (word == WORD_RETRY_TIMEOUT) || (word == WORD_GROUP_WAIT);

  // Status bits into clk_cfg
  for (genvar channel = 0; channel < 4; channel++) begin : g_status_sync
    sync_cell u_on_half (
      .clk (clk_cfg),
      .d   (fec_on_half[channel]),
      .q   (on_half_cfg[channel])
    );
  end

  sync_cell u_switching (
    .clk (clk_cfg),
    .d   (switching),
    .q   (switching_cfg)
  );

  sync_cell u_core_ready (
    .clk (clk_cfg),
    .d   (core_rst_n),
    .q   (core_ready_cfg)
  );

  sync_cell u_pcs_ready (
    .clk (clk_cfg),
    .d   (&writer_rst_n),
    .q   (pcs_ready_cfg)
  );

  always_comb begin
    status        = '0;
    status[3:0]   = on_half_cfg;
    status[4]     = switching_cfg;
    status[8]     = core_ready_cfg;
    status[9]     = pcs_ready_cfg;
    status[19:16] = 4'(CONTEXTS);
  end

  // Read mux for the registers kept in clk_cfg
  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID:            read_value = BLOCK_ID;
      WORD_CONTROL:       read_value[0] = rate_b;
      WORD_PORT_ENABLE:   read_value[15:0] = port_enable_cfg;
      WORD_RETRY_TIMEOUT: read_value[15:0] = retry_timeout_cfg;
      WORD_GROUP_WAIT:    read_value[15:0] = group_wait_cfg;
      WORD_STATUS:        read_value = status;
      default:            read_value = '0;
    endcase
  end

  // Handshake acknowledges back from clk_core
  sync_cell u_setting_done (
    .clk (clk_cfg),
    .d   (setting_echo),
    .q   (setting_seen)
  );

  sync_cell u_snapshot_done (
    .clk (clk_cfg),
    .d   (snapshot_echo),
    .q   (snapshot_seen)
  );

  assign setting_done  = (setting_seen == setting_toggle);
  assign snapshot_done = (snapshot_seen == snapshot_toggle);

  // Request handling
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      state             <= BOOT;
      host_waiting      <= 1'b0;
      rate_b            <= 1'b0;
      port_enable_cfg   <= 16'hFFFF;
      retry_timeout_cfg <= 16'd4096;
      group_wait_cfg    <= 16'd512;
      setting_toggle    <= 1'b0;
      snapshot_toggle   <= 1'b0;
      snapshot_select   <= '0;
      cfg_ack           <= 1'b0;
      cfg_rdata         <= '0;
    end else begin
      cfg_ack <= 1'b0;

      case (state)
        // Send the reset values once the handshake is quiet
        BOOT: begin
          if (setting_done) begin
            setting_toggle <= !setting_toggle;
            host_waiting   <= 1'b0;
            state          <= SETTING;
          end
        end

        IDLE: begin
          if (cfg_req) begin
            cfg_rdata <= '0;

            if (cfg_write && setting_word) begin
              if (word == WORD_PORT_ENABLE) begin
                port_enable_cfg <= cfg_wdata[15:0];
              end

              if (word == WORD_RETRY_TIMEOUT) begin
                retry_timeout_cfg <= cfg_wdata[15:0];
              end

              if (word == WORD_GROUP_WAIT) begin
                group_wait_cfg <= cfg_wdata[15:0];
              end

              setting_toggle <= !setting_toggle;
              host_waiting   <= 1'b1;
              state          <= SETTING;
            end else if (!cfg_write && counter_word) begin
              snapshot_select <= 3'(word - WORD_FIRST_COUNTER);
              snapshot_toggle <= !snapshot_toggle;
              state           <= SNAPSHOT;
            end else begin
              if (cfg_write && (word == WORD_CONTROL)) begin
                rate_b <= cfg_wdata[0];
              end

              if (!cfg_write) begin
                cfg_rdata <= read_value;
              end

              cfg_ack <= 1'b1;
              state   <= ANSWER;
            end
          end
        end

        SETTING: begin
          if (setting_done) begin
            cfg_ack <= host_waiting;
            state   <= host_waiting ? ANSWER : IDLE;
          end
        end

        SNAPSHOT: begin
          if (snapshot_done) begin
            cfg_rdata <= snapshot;
            cfg_ack   <= 1'b1;
            state     <= ANSWER;
          end
        end

        // Skip the acknowledge cycle, which still shows the old request
        ANSWER: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Settings into clk_core.
  // The echo flops are not reset, so a core reset never stalls a register write.
  sync_cell u_setting_request (
    .clk (clk_core),
    .d   (setting_toggle),
    .q   (setting_echo_next)
  );

  // Hold the clk_core copies at their reset values while the register block
  // is in reset, so that a core side released first never runs on unknown settings
  logic settings_rst_n;

  reset_sync u_settings_reset (
    .clk       (clk_core),
    .rst_in_n  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (settings_rst_n)
  );

  always_ff @(posedge clk_core) begin
    setting_echo <= setting_echo_next;

    if (!settings_rst_n) begin
      port_enable   <= 16'hFFFF;
      retry_timeout <= 16'd4096;
      group_wait    <= 16'd512;
    end else if (setting_echo_next != setting_echo) begin
      port_enable   <= port_enable_cfg;
      retry_timeout <= retry_timeout_cfg;
      group_wait    <= group_wait_cfg;
    end
  end

  // Counter snapshots in clk_core
  sync_cell u_snapshot_request (
    .clk (clk_core),
    .d   (snapshot_toggle),
    .q   (snapshot_echo_next)
  );

  always_ff @(posedge clk_core) begin
    snapshot_echo <= snapshot_echo_next;

    if (snapshot_echo_next != snapshot_echo) begin
      case (snapshot_select)
        3'd0:    snapshot <= corrected;
        3'd1:    snapshot <= uncorrectable;
        3'd2:    snapshot <= dropped;
        3'd3:    snapshot <= crc_fail;
        3'd4:    snapshot <= nak_sent;
        default: snapshot <= replays;
      endcase
    end
  end

  // Drop counts from clk_pcs in Gray code, because a writer can drop a
  // codeword in every clk_pcs cycle, faster than a single toggle can cross

  for (genvar channel = 0; channel < 4; channel++) begin : g_drop
    logic [2:0] pcs_binary;
    logic [2:0] pcs_binary_next;

    assign pcs_binary_next = pcs_binary + 3'(drop_event[channel]);

    always_ff @(posedge clk_pcs) begin
      if (!writer_rst_n[channel]) begin
        pcs_binary         <= '0;
        drop_gray[channel] <= '0;
      end else begin
        pcs_binary         <= pcs_binary_next;
        drop_gray[channel] <= pcs_binary_next ^ (pcs_binary_next >> 1);
      end
    end

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      sync_cell u_gray (
        .clk (clk_core),
        .d   (drop_gray[channel][bit_index]),
        .q   (drop_gray_core[channel][bit_index])
      );
    end

    sync_cell u_writer_ready (
      .clk (clk_core),
      .d   (writer_rst_n[channel]),
      .q   (writer_ready[channel])
    );

    // Delay the count one cycle more than the ready flag, so that a count
    // cleared by the writer reset is seen only after the flag has dropped
    always_ff @(posedge clk_core) begin
      drop_gray_late[channel] <= drop_gray_core[channel];
      drop_last[channel]      <= drop_binary[channel];
    end

    assign drop_binary[channel][2] = drop_gray_late[channel][2];
    assign drop_binary[channel][1] = drop_gray_late[channel][2] ^ drop_gray_late[channel][1];
    assign drop_binary[channel][0] = drop_gray_late[channel][2] ^ drop_gray_late[channel][1] ^ drop_gray_late[channel][0];

    assign drop_delta[channel] = writer_ready[channel] ? (drop_binary[channel] - drop_last[channel]) : 3'd0;
  end

  // Counters

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      corrected_q     <= '0;
      uncorrectable_q <= 1'b0;
      crc_fail_q      <= 1'b0;
      nak_q           <= 1'b0;
      replay_q        <= 1'b0;
      drop_delta_q    <= '0;
      drop_pair       <= '0;
      drop_sum        <= '0;
      corrected       <= '0;
      uncorrectable   <= '0;
      dropped         <= '0;
      crc_fail        <= '0;
      nak_sent        <= '0;
      replays         <= '0;
    end else begin
      corrected_q     <= corrected_count;
      uncorrectable_q <= uncorrectable_event;
      crc_fail_q      <= crc_fail_event;
      nak_q           <= nak_event;
      replay_q        <= replay_event;
      drop_delta_q    <= drop_delta;
      // Add the channels in pairs first, because their deltas come from
      // writers spread along the whole south band.
      drop_pair[0]    <= 4'(drop_delta_q[0]) + 4'(drop_delta_q[1]);
      drop_pair[1]    <= 4'(drop_delta_q[2]) + 4'(drop_delta_q[3]);
      drop_sum        <= 5'(drop_pair[0]) + 5'(drop_pair[1]);
      corrected       <= corrected + 32'(corrected_q);
      uncorrectable   <= uncorrectable + 32'(uncorrectable_q);
      dropped         <= dropped + 32'(drop_sum);
      crc_fail        <= crc_fail + 32'(crc_fail_q);
      nak_sent        <= nak_sent + 32'(nak_q);
      replays         <= replays + 32'(replay_q);
    end
  end

endmodule
