// Register port, status and settings banks of the block. The port side on cfg_clk registers and holds a request
// and raises a request level, which the clk side answers with an acknowledge level (a 4-phase handshake through
// two-flop synchronizers); the held request and the read-back word cross as qualified data. The clk side applies
// one access at a time and keeps the status, the macroblock count, the bank switch and the two settings banks.

module fme_cfg #(
  parameter int LANES = 4,
  parameter int REVISION = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         scan_en,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         mb_last,
  input  logic         mb_framing,
  input  logic         mb_overrun,
  input  logic         mb_lost,
  output logic [15:0]  mb_seq,
  output logic         mb_bank,

  input  logic [1:0]   bank_busy,
  input  logic         frame_clamped,

  output logic [1:0]   mode0,
  output logic         rnd0,
  output logic [15:0]  lambda0,
  output logic [127:0] table0,
  output logic [1:0]   mode1,
  output logic         rnd1,
  output logic [15:0]  lambda1,
  output logic [127:0] table1
);

  // Port input registers
  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [31:0] write_data_in;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_in <= 1'b0;
    end else begin
      request_in <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_in <= cfg_we;
    address_in <= cfg_addr;
    write_data_in <= cfg_wdata;
  end

  // Port handshake
  logic acknowledge_level;
  logic acknowledge_synced;
  logic request_level;
  logic armed;
  logic take_request;
  logic answer;

  fme_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (acknowledge_level),
    .q   (acknowledge_synced)
  );

  // A new request waits for the acknowledge level of the previous one to fall, and for cfg_req to have been seen
  // low since the last cfg_ack, so that a master still holding cfg_req gets no second acknowledge.
  assign take_request = request_in & armed & ~request_level & ~acknowledge_synced;
  assign answer = request_level & acknowledge_synced;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_level <= 1'b0;
      armed <= 1'b1;
      cfg_ack <= 1'b0;
    end else begin
      if (take_request) begin
        request_level <= 1'b1;
      end else if (answer) begin
        request_level <= 1'b0;
      end
      if (answer) begin
        armed <= 1'b0;
      end else if (!request_in) begin
        armed <= 1'b1;
      end
      cfg_ack <= answer;
    end
  end

  // Held request
  logic        held_clk;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;

  fme_clock_gate u_held_gate (
    .clk     (cfg_clk),
    .enable  (take_request | cfg_rst),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // The hold mux keeps the request steady through a cfg_clk reset, because the clk side may still be capturing it.
  always_ff @(posedge held_clk) begin
    if (take_request) begin
      held_write <= write_in;
      held_address <= address_in;
      held_write_data <= write_data_in;
    end
  end

  // Read-back register
  logic        rdata_clk;
  logic [31:0] read_data;

  fme_clock_gate u_rdata_gate (
    .clk     (cfg_clk),
    .enable  (answer | cfg_rst),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // Request into clk
  logic request_synced;
  logic capture;
  logic access_valid;
  logic execute_valid;

  fme_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_level),
    .q   (request_synced)
  );

  assign capture = request_synced & ~acknowledge_level & ~access_valid & ~execute_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      execute_valid <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_valid <= capture;
      execute_valid <= access_valid;
      if (execute_valid) begin
        acknowledge_level <= 1'b1;
      end else if (!request_synced) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // Captured request
  logic        access_clk;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;

  fme_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (capture | rst),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (capture) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // Address decode
  logic       execute_write;
  logic       select_id;
  logic       select_status;
  logic       select_count;
  logic       select_switch;
  logic [1:0] select_ctrl;
  logic [1:0] select_lambda;
  logic [3:0] select_table [2];

  always_ff @(posedge clk) begin
    execute_write <= access_write;
    select_id <= access_address == 8'h00;
    select_status <= access_address == 8'h01;
    select_count <= access_address == 8'h02;
    select_switch <= access_address == 8'h03;
    for (int bank = 0; bank < 2; bank++) begin
      select_ctrl[bank] <= access_address == 8'((bank + 1) * 16);
      select_lambda[bank] <= access_address == 8'((bank + 1) * 16 + 1);
      for (int word = 0; word < 4; word++) begin
        select_table[bank][word] <= access_address == 8'((bank + 1) * 16 + 4 + word);
      end
    end
  end

  logic write_strobe;
  logic status_clear;
  logic switch_write;

  assign write_strobe = execute_valid & execute_write;
  assign status_clear = write_strobe & select_status;
  assign switch_write = write_strobe & select_switch;

  // Macroblock count
  logic        count_clk;
  logic [15:0] macroblock_count;
  logic [15:0] count_incremented;
  logic [15:0] count_next;

  assign count_incremented = macroblock_count + 16'd1;
  assign count_next = mb_last ? count_incremented : macroblock_count;

  fme_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (mb_last | rst),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      macroblock_count <= '0;
    end else begin
      macroblock_count <= count_incremented;
    end
  end

  // Bank switch
  logic        switch_clk;
  logic [15:0] switch_sequence;
  logic [15:0] switch_next;
  logic [15:0] switch_distance;
  logic        switch_late;
  logic        switch_pending;
  logic        pending_next;
  logic        switch_match;
  logic        active_bank;

  fme_clock_gate u_switch_gate (
    .clk     (clk),
    .enable  (switch_write | rst),
    .scan_en (scan_en),
    .gclk    (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    if (rst) begin
      switch_sequence <= '0;
    end else begin
      switch_sequence <= access_write_data[15:0];
    end
  end

  // A write in the cycle of an smp_last is measured against the count after that smp_last: the carry-in of
  // value + ~count is 1 - mb_last, which gives value - count - mb_last in one adder.
  assign switch_distance = access_write_data[15:0] + ~macroblock_count + {15'd0, ~mb_last};
  assign switch_late = switch_distance[15];
  assign switch_next = switch_write ? access_write_data[15:0] : switch_sequence;

  always_comb begin
    pending_next = switch_pending;
    if (switch_write) begin
      pending_next = ~switch_late;
    end else if (mb_last && switch_match) begin
      pending_next = 1'b0;
    end
  end

  // switch_match is kept registered for the present count, so mb_bank comes from two flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      switch_pending <= 1'b0;
      switch_match <= 1'b0;
      active_bank <= 1'b0;
    end else begin
      switch_pending <= pending_next;
      switch_match <= pending_next & (count_next == switch_next);
      if (mb_last && switch_match) begin
        active_bank <= ~active_bank;
      end
    end
  end

  assign mb_seq = macroblock_count;
  assign mb_bank = active_bank ^ switch_match;

  // Sticky flags
  logic framing_flag;
  logic overrun_flag;
  logic lost_flag;
  logic late_flag;
  logic clamped_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_flag <= 1'b0;
      overrun_flag <= 1'b0;
      lost_flag <= 1'b0;
      late_flag <= 1'b0;
      clamped_flag <= 1'b0;
    end else begin
      framing_flag <= (framing_flag & ~(status_clear & access_write_data[0])) | (mb_last & mb_framing);
      overrun_flag <= (overrun_flag & ~(status_clear & access_write_data[1])) | (mb_last & mb_overrun);
      lost_flag <= (lost_flag & ~(status_clear & access_write_data[2])) | (mb_last & mb_lost);
      late_flag <= (late_flag & ~(status_clear & access_write_data[3])) | (switch_write & switch_late);
      clamped_flag <= (clamped_flag & ~(status_clear & access_write_data[4])) | frame_clamped;
    end
  end

  // Settings banks
  wire [1:0]  bank_mode   [2];
  wire        bank_rnd    [2];
  wire [15:0] bank_lambda [2];
  wire [31:0] table_word  [2][4];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic        ctrl_clk;
    logic        lambda_clk;
    logic [1:0]  mode;
    logic        rnd;
    logic [15:0] lambda;

    fme_clock_gate u_ctrl_gate (
      .clk     (clk),
      .enable  ((write_strobe & select_ctrl[bank]) | rst),
      .scan_en (scan_en),
      .gclk    (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
      if (rst) begin
        mode <= 2'd3;
        rnd <= 1'b0;
      end else begin
        mode <= access_write_data[1:0];
        rnd <= access_write_data[4];
      end
    end

    fme_clock_gate u_lambda_gate (
      .clk     (clk),
      .enable  ((write_strobe & select_lambda[bank]) | rst),
      .scan_en (scan_en),
      .gclk    (lambda_clk)
    );

    always_ff @(posedge lambda_clk) begin
      if (rst) begin
        lambda <= '0;
      end else begin
        lambda <= access_write_data[15:0];
      end
    end

    assign bank_mode[bank] = mode;
    assign bank_rnd[bank] = rnd;
    assign bank_lambda[bank] = lambda;

    for (genvar word = 0; word < 4; word++) begin : gen_word
      logic        table_clk;
      logic [31:0] value;

      fme_clock_gate u_table_gate (
        .clk     (clk),
        .enable  ((write_strobe & select_table[bank][word]) | rst),
        .scan_en (scan_en),
        .gclk    (table_clk)
      );

      always_ff @(posedge table_clk) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= access_write_data;
        end
      end

      assign table_word[bank][word] = value;
    end
  end

  assign mode0 = bank_mode[0];
  assign rnd0 = bank_rnd[0];
  assign lambda0 = bank_lambda[0];
  assign table0 = {table_word[0][3], table_word[0][2], table_word[0][1], table_word[0][0]};
  assign mode1 = bank_mode[1];
  assign rnd1 = bank_rnd[1];
  assign lambda1 = bank_lambda[1];
  assign table1 = {table_word[1][3], table_word[1][2], table_word[1][1], table_word[1][0]};

  // Read mux
  logic [31:0] status_word;
  logic        idle_busy;
  logic [31:0] read_value;

  assign idle_busy = active_bank ? bank_busy[0] : bank_busy[1];
  assign status_word = {21'd0, idle_busy, switch_pending, active_bank, 3'd0, clamped_flag, late_flag, lost_flag, overrun_flag, framing_flag};

  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{select_id}} & {16'd0, 8'(REVISION), 8'(LANES)});
    read_value = read_value | ({32{select_status}} & status_word);
    read_value = read_value | ({32{select_count}} & {16'd0, macroblock_count});
    read_value = read_value | ({32{select_switch}} & {16'd0, switch_sequence});
    for (int bank = 0; bank < 2; bank++) begin
      read_value = read_value | ({32{select_ctrl[bank]}} & {27'd0, bank_rnd[bank], 2'd0, bank_mode[bank]});
      read_value = read_value | ({32{select_lambda[bank]}} & {16'd0, bank_lambda[bank]});
      for (int word = 0; word < 4; word++) begin
        read_value = read_value | ({32{select_table[bank][word]}} & table_word[bank][word]);
      end
    end
  end

  // Read data held for the port side
  logic read_clk;

  fme_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (execute_valid | rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
