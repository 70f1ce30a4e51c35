// Register port

module sfp_regs (
  input  logic            ctl_clk,
  input  logic            ctl_rst_n,
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic            control_reset_n,

  input  logic            core_clk,
  input  logic            core_rst_n,
  output logic            core_reset_n,
  output logic            alignment_reset_n,
  input  logic            test_mode,
  input  logic            scan_en,

  input  logic            frame_open,
  input  logic            frame_decide,
  output logic            work_enable,
  output logic [8:0]      work_lines,
  output logic [4:0]      work_threshold,
  output logic [7:0][6:0] work_offset,

  input  logic            event_early_frame,
  input  logic            event_late_frame,
  input  logic            event_short_line,
  input  logic            event_long_line,
  input  logic            event_vector_discard,
  input  logic            event_vector_wait,

  output logic            table_request,
  output logic            table_write,
  output logic [7:0]      table_address,
  output logic [31:0]     table_write_data,
  input  logic [31:0]     table_read_data,
  input  logic            table_read_valid
);

  localparam logic [7:0]  ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0]  ADDRESS_COMMIT = 8'h01;
  localparam logic [7:0]  ADDRESS_LINES = 8'h02;
  localparam logic [7:0]  ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0]  ADDRESS_TABLE_INDEX = 8'h04;
  localparam logic [7:0]  ADDRESS_TABLE_DATA = 8'h05;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h06;
  localparam logic [7:0]  ADDRESS_IDENT = 8'h07;
  localparam logic [4:0]  ADDRESS_OFFSET_GROUP = 5'b00010;
  localparam logic [31:0] IDENT = 32'h5346_5001;
  localparam logic [8:0]  LINES_RESET = 9'd480;
  localparam logic [8:0]  LINES_MIN = 9'd8;
  localparam logic [8:0]  LINES_MAX = 9'd480;
  localparam logic signed [6:0] OFFSET_MIN = -7'sd32;
  localparam logic signed [6:0] OFFSET_MAX = 7'sd32;

  // Release the resets
  logic control_reset_synced;
  logic core_reset_synced;

  sfp_sync u_control_reset_sync (
    .clock    (ctl_clk),
    .reset_n  (ctl_rst_n),
    .data_in  (1'b1),
    .data_out (control_reset_synced)
  );

  sfp_sync u_core_reset_sync (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .data_in  (1'b1),
    .data_out (core_reset_synced)
  );

  assign control_reset_n = control_reset_synced | test_mode;
  assign core_reset_n = core_reset_synced | test_mode;

  // Clear the frame alignment only while both resets are asserted
  logic control_reset_core;

  sfp_sync u_alignment_reset_sync (
    .clock    (core_clk),
    .reset_n  (ctl_rst_n),
    .data_in  (1'b1),
    .data_out (control_reset_core)
  );

  assign alignment_reset_n = core_reset_n | control_reset_core;

  // Handshake levels between the domains
  logic        core_request;
  logic        core_request_synced;
  logic        core_acknowledge;
  logic        core_acknowledge_synced;
  logic        commit_request;
  logic        commit_request_synced;
  logic        commit_acknowledge;
  logic        commit_acknowledge_synced;
  logic        core_request_table;
  logic        core_request_write;
  logic [7:0]  core_request_address;
  logic [31:0] core_request_data;
  logic        settings_missing;
  logic        settings_missing_synced;

  sfp_sync u_core_request_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (core_request),
    .data_out (core_request_synced)
  );

  sfp_sync u_commit_request_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (commit_request),
    .data_out (commit_request_synced)
  );

  sfp_sync u_core_acknowledge_sync (
    .clock    (ctl_clk),
    .reset_n  (control_reset_n),
    .data_in  (core_acknowledge),
    .data_out (core_acknowledge_synced)
  );

  sfp_sync u_commit_acknowledge_sync (
    .clock    (ctl_clk),
    .reset_n  (control_reset_n),
    .data_in  (commit_acknowledge),
    .data_out (commit_acknowledge_synced)
  );

  sfp_sync u_settings_missing_sync (
    .clock    (ctl_clk),
    .reset_n  (control_reset_n),
    .data_in  (settings_missing),
    .data_out (settings_missing_synced)
  );

  // Register the port inputs
  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [31:0] write_data_in;

  always_ff @(posedge ctl_clk or negedge control_reset_n) begin
    if (!control_reset_n) begin
      request_in <= 1'b0;
      write_in <= 1'b0;
      address_in <= '0;
      write_data_in <= '0;
    end else begin
      request_in <= reg_req;
      write_in <= reg_write;
      address_in <= reg_addr;
      write_data_in <= reg_wdata;
    end
  end

  // Decode the access
  logic is_setting;
  logic is_commit;
  logic is_index;
  logic is_table;
  logic is_core;
  logic commit_pending;
  logic core_waiting;
  logic access_new;
  logic access_blocked;
  logic local_done;
  logic core_start;
  logic core_done;

  assign is_setting = (address_in == ADDRESS_CONTROL)
                    | (address_in == ADDRESS_LINES)
                    | (address_in == ADDRESS_THRESHOLD)
                    | (address_in[7:3] == ADDRESS_OFFSET_GROUP);
  assign is_commit = address_in == ADDRESS_COMMIT;
  assign is_index = address_in == ADDRESS_TABLE_INDEX;
  assign is_table = address_in == ADDRESS_TABLE_DATA;
  assign is_core = is_table | (address_in == ADDRESS_STATUS);
  assign commit_pending = commit_request | commit_acknowledge_synced;

  // Hold a setting or commit write back until the pending commit has finished, so the committed set stays intact.
  assign access_blocked = write_in & (is_setting | is_commit) & commit_pending;
  assign access_new = request_in & ~reg_ack & ~core_waiting;
  assign local_done = access_new & ~is_core & ~access_blocked;
  assign core_start = access_new & is_core & ~core_acknowledge_synced;
  assign core_done = core_waiting & core_acknowledge_synced;

  // Register file
  logic                 control_enable;
  logic [8:0]           lines;
  logic [4:0]           threshold;
  logic [7:0]           table_index;
  logic [7:0][6:0]      offset;
  logic                 setting_write;
  logic                 index_write;
  logic                 index_increment;
  logic                 register_enable;
  logic                 register_clock;

  assign setting_write = local_done & write_in & is_setting;
  assign index_write = local_done & write_in & is_index;
  assign index_increment = core_done & core_request_table;

  // Keep the gate open while reset is asserted. A simulator that starts the reset low gives no negedge, so the
  // registers behind the gate would otherwise never see their reset.
  assign register_enable = setting_write | index_write | index_increment | ~control_reset_n;

  sfp_clock_gate u_register_gate (
    .clock       (ctl_clk),
    .enable      (register_enable),
    .scan_enable (scan_en),
    .gated_clock (register_clock)
  );

  always_ff @(posedge register_clock or negedge control_reset_n) begin
    if (!control_reset_n) begin
      control_enable <= 1'b0;
      lines <= LINES_RESET;
      threshold <= '0;
      table_index <= '0;
      offset <= '0;
    end else begin
      if (setting_write && address_in == ADDRESS_CONTROL)
        control_enable <= write_data_in[0];
      if (setting_write && address_in == ADDRESS_LINES)
        lines <= write_data_in[8:0];
      if (setting_write && address_in == ADDRESS_THRESHOLD)
        threshold <= write_data_in[4:0];
      if (setting_write && address_in[7:3] == ADDRESS_OFFSET_GROUP)
        offset[address_in[2:0]] <= write_data_in[6:0];
      if (index_write)
        table_index <= write_data_in[7:0];
      else if (index_increment)
        table_index <= table_index + 8'd1;
    end
  end

  // Select the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address_in)
      ADDRESS_CONTROL:     read_value[0] = control_enable;
      ADDRESS_COMMIT:      read_value[0] = commit_pending;
      ADDRESS_LINES:       read_value[8:0] = lines;
      ADDRESS_THRESHOLD:   read_value[4:0] = threshold;
      ADDRESS_TABLE_INDEX: read_value[7:0] = table_index;
      ADDRESS_IDENT:       read_value = IDENT;
      default: begin
        if (address_in[7:3] == ADDRESS_OFFSET_GROUP)
          read_value[6:0] = offset[address_in[2:0]];
      end
    endcase
  end

  // Run the port handshake
  logic [31:0] core_read_data;

  always_ff @(posedge ctl_clk or negedge control_reset_n) begin
    if (!control_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      core_waiting <= 1'b0;
      core_request <= 1'b0;
    end else begin
      if (local_done)
        reg_rdata <= read_value;
      else if (core_done)
        reg_rdata <= core_read_data;

      if (local_done || core_done)
        reg_ack <= 1'b1;
      else if (!request_in)
        reg_ack <= 1'b0;

      if (core_start)
        core_waiting <= 1'b1;
      else if (core_done)
        core_waiting <= 1'b0;

      if (core_start)
        core_request <= 1'b1;
      else if (core_done)
        core_request <= 1'b0;
    end
  end

  // Hold the core access
  // These registers have no reset on purpose. The core may still sample them for two core cycles after a control
  // reset has dropped the request, and an asynchronous clear in that window would hand it a torn address or data.
  always_ff @(posedge ctl_clk) begin
    if (core_start) begin
      core_request_table <= is_table;
      core_request_write <= write_in;
      core_request_address <= table_index;
      core_request_data <= write_data_in;
    end
  end

  // Start and finish the commit
  logic commit_start;
  logic reload_start;
  logic commit_made;

  assign commit_start = local_done & write_in & is_commit & write_data_in[0];

  // Commit the held set again after a core reset has cleared the working settings. The flag falls at the core edge
  // that raises the acknowledge, so it arrives here at most one cycle after it, while the acknowledge keeps the
  // commit pending for two more cycles once the request falls. One reload therefore raises the request once.
  assign reload_start = settings_missing_synced & commit_made & ~commit_pending;

  always_ff @(posedge ctl_clk or negedge control_reset_n) begin
    if (!control_reset_n) begin
      commit_request <= 1'b0;
      commit_made <= 1'b0;
    end else begin
      if (commit_start || reload_start)
        commit_request <= 1'b1;
      else if (commit_acknowledge_synced)
        commit_request <= 1'b0;

      if (commit_start)
        commit_made <= 1'b1;
    end
  end

  // Clip and hold the committed set
  // No reset here either, for the same reason as the held core access.
  logic                   committed_enable;
  logic [8:0]             committed_lines;
  logic [4:0]             committed_threshold;
  logic [7:0][6:0]        committed_offset;
  logic                   commit_clock;
  logic [8:0]             lines_clipped;
  logic [7:0][6:0]        offset_clipped;

  always_comb begin
    lines_clipped = lines;
    if (lines < LINES_MIN)
      lines_clipped = LINES_MIN;
    else if (lines > LINES_MAX)
      lines_clipped = LINES_MAX;
    for (int index = 0; index < 8; index++) begin
      offset_clipped[index] = offset[index];
      if (signed'(offset[index]) < OFFSET_MIN)
        offset_clipped[index] = OFFSET_MIN;
      else if (signed'(offset[index]) > OFFSET_MAX)
        offset_clipped[index] = OFFSET_MAX;
    end
  end

  sfp_clock_gate u_commit_gate (
    .clock       (ctl_clk),
    .enable      (commit_start),
    .scan_enable (scan_en),
    .gated_clock (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    committed_enable <= control_enable;
    committed_lines <= lines_clipped;
    committed_threshold <= threshold;
    committed_offset <= offset_clipped;
  end

  // Load the working settings at a frame start
  // Until the first frame after a core reset, load as soon as the request arrives. The reload then completes
  // without video, and no frame can be running yet.
  logic commit_load;
  logic commit_waiting;
  logic commit_chosen;
  logic frame_opened;

  assign commit_waiting = commit_request_synced & ~commit_acknowledge;
  assign commit_load = ((frame_open & (frame_decide | commit_chosen)) | (settings_missing & ~frame_opened)) & commit_waiting;

  // Choose the commit when the frame start is taken
  // A frame start taken while the frame before it still runs opens its frame only when that one has finished, so
  // the commit that it takes is chosen at the transfer. Else the frame decides as it opens.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      commit_chosen <= 1'b0;
    else if (frame_open)
      commit_chosen <= 1'b0;
    else if (frame_decide)
      commit_chosen <= commit_waiting;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      work_enable <= 1'b0;
      work_lines <= LINES_RESET;
      work_threshold <= '0;
      work_offset <= '0;
      commit_acknowledge <= 1'b0;
    end else begin
      if (commit_load) begin
        work_enable <= committed_enable;
        work_lines <= committed_lines;
        work_threshold <= committed_threshold;
        work_offset <= committed_offset;
      end
      commit_acknowledge <= commit_request_synced & (commit_acknowledge | commit_load);
    end
  end

  // Mark the working settings lost until the next load
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      settings_missing <= 1'b1;
    else if (commit_load)
      settings_missing <= 1'b0;
  end

  // Note the first frame since the core reset
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      frame_opened <= 1'b0;
    else if (frame_open)
      frame_opened <= 1'b1;
  end

  // Take the core access
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ACTIVE,
    ACCESS_READ_WAIT
  } access_state_t;

  access_state_t access_state;
  logic          access_start;
  logic          access_table;
  logic          access_write;
  logic [7:0]    access_address;
  logic [31:0]   access_data;
  logic          access_finish;

  assign access_start = (access_state == ACCESS_IDLE) & core_request_synced & ~core_acknowledge;
  assign access_finish = ((access_state == ACCESS_ACTIVE) & ~(access_table & ~access_write))
                       | ((access_state == ACCESS_READ_WAIT) & table_read_valid);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      access_table <= 1'b0;
    else if (access_start)
      access_table <= core_request_table;
  end

  // Drive the table's write port from registers without reset
  // A core reset would otherwise change the macro's inputs between clock edges, inside its setup window. The
  // select is high in the cycle of ACCESS_ACTIVE, so the macro takes the write at the edge that raises the
  // acknowledge, and a reset in that cycle lets the write complete unacknowledged, to be repeated after it.
  always_ff @(posedge core_clk) begin
    table_request <= access_start & core_request_table;
    if (access_start) begin
      access_write <= core_request_write;
      access_address <= core_request_address;
      access_data <= core_request_data;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_state <= ACCESS_IDLE;
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= core_request_synced & (core_acknowledge | access_finish);
      case (access_state)
        ACCESS_IDLE:
          if (access_start)
            access_state <= ACCESS_ACTIVE;
        ACCESS_ACTIVE:
          if (access_table && !access_write)
            access_state <= ACCESS_READ_WAIT;
          else
            access_state <= ACCESS_IDLE;
        default:
          if (table_read_valid)
            access_state <= ACCESS_IDLE;
      endcase
    end
  end

  assign table_write = access_write;
  assign table_address = access_address;
  assign table_write_data = access_data;

  // Collect the status events
  logic [5:0] status;
  logic [5:0] status_events;
  logic [5:0] status_clear;
  logic       status_access;

  assign status_events = {event_vector_wait, event_vector_discard, event_long_line,
                          event_short_line, event_late_frame, event_early_frame};
  assign status_access = (access_state == ACCESS_ACTIVE) & ~access_table;
  assign status_clear = (status_access & access_write) ? access_data[5:0] : 6'd0;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_events;
  end

  // Return the read data
  // No reset, so that a core reset cannot tear the word while the control side captures it.
  always_ff @(posedge core_clk) begin
    if (status_access && !access_write)
      core_read_data <= {23'd0, work_enable, 2'd0, status};
    else if (access_state == ACCESS_READ_WAIT && table_read_valid)
      core_read_data <= table_read_data;
  end

endmodule
