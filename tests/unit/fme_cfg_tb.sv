// Unit testbench of fme_cfg with a register-port master and a register model
`timescale 1ns / 1ps

module fme_cfg_tb;

  localparam int LANES = 4;
  localparam int REVISION = 1;

  // Every input is driven on the falling edge of its clock. A value driven there counts for the cycle in which
  // the next rising edge samples it. The two clocks drift against each other so that every phase is met.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.31;
    forever #2.007 cfg_clk = ~cfg_clk;
  end

  // Device
  logic         rst_n_pin;
  logic         cfg_rst_n_pin;
  logic         rst;
  logic         cfg_rst;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         mb_last;
  logic         mb_framing;
  logic         mb_overrun;
  logic         mb_lost;
  logic [15:0]  mb_seq;
  logic         mb_bank;
  logic [1:0]   bank_busy;
  logic         frame_clamped;
  logic [1:0]   mode [2];
  logic         rnd [2];
  logic [15:0]  lambda [2];
  logic [127:0] table_bits [2];

  fme_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n_pin),
    .rst      (rst)
  );

  fme_reset_sync u_cfg_rst_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n_pin),
    .rst      (cfg_rst)
  );

  fme_cfg #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .scan_en    (1'b0),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .mb_last    (mb_last),
    .mb_framing (mb_framing),
    .mb_overrun (mb_overrun),
    .mb_lost    (mb_lost),
    .mb_seq     (mb_seq),
    .mb_bank    (mb_bank),
    .bank_busy  (bank_busy),
    .frame_clamped (frame_clamped),
    .mode0      (mode[0]),
    .rnd0       (rnd[0]),
    .lambda0    (lambda[0]),
    .table0     (table_bits[0]),
    .mode1      (mode[1]),
    .rnd1       (rnd[1]),
    .lambda1    (lambda[1]),
    .table1     (table_bits[1])
  );

  // Check counting
  int passed = 0;
  int failed = 0;
  string test_name;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("%0t FAIL %s", $realtime, what);
      end
    end
  endfunction

  function automatic void check_value(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s: read %h, expected %h", what, seen, expected));
  endfunction

  // Register model
  logic [1:0]  model_mode [2];
  logic        model_rnd [2];
  logic [15:0] model_lambda [2];
  logic [31:0] model_table [2][4];
  logic [15:0] model_count;
  logic [15:0] model_switch;
  logic        model_pending;
  logic        model_active;
  logic [4:0]  model_flags;

  function automatic void model_defaults();
    for (int bank = 0; bank < 2; bank++) begin
      model_mode[bank] = 2'd3;
      model_rnd[bank] = 1'b0;
      model_lambda[bank] = 16'd0;
      for (int word = 0; word < 4; word++) begin
        model_table[bank][word] = 32'd0;
      end
    end
    model_count = 16'd0;
    model_switch = 16'd0;
    model_pending = 1'b0;
    model_active = 1'b0;
    model_flags = 5'd0;
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    logic [31:0] value;
    logic        busy;
    value = 32'd0;
    busy = model_active ? bank_busy[0] : bank_busy[1];
    case (address)
      8'h00: value = {16'd0, 8'(REVISION), 8'(LANES)};
      8'h01: value = {21'd0, busy, model_pending, model_active, 3'd0, model_flags};
      8'h02: value = {16'd0, model_count};
      8'h03: value = {16'd0, model_switch};
      default: begin
        for (int bank = 0; bank < 2; bank++) begin
          if (address == 8'((bank + 1) * 16)) value = {27'd0, model_rnd[bank], 2'd0, model_mode[bank]};
          if (address == 8'((bank + 1) * 16 + 1)) value = {16'd0, model_lambda[bank]};
          for (int word = 0; word < 4; word++) begin
            if (address == 8'((bank + 1) * 16 + 4 + word)) value = model_table[bank][word];
          end
        end
      end
    endcase
    return value;
  endfunction

  // Clock-domain driver and model update
  int          macroblocks_requested = 0;
  logic [2:0]  macroblock_flags = 3'd0;
  int          macroblocks_sent = 0;
  int          mismatched_macroblocks = 0;
  logic        master_write;
  logic [7:0]  master_address;
  logic [31:0] master_data;
  logic [31:0] expected_read;
  int          executions = 0;
  int          last_switch_seq = -1;
  bit          macroblock_with_execute = 1'b0;
  int          clamped_requested = 0;
  bit          clamped_with_execute = 1'b0;

  initial begin
    mb_last = 1'b0;
    mb_framing = 1'b0;
    mb_overrun = 1'b0;
    mb_lost = 1'b0;
    bank_busy = 2'b00;
    frame_clamped = 1'b0;
    model_defaults();
  end

  always @(negedge clk) begin
    logic [31:0] read_before;
    logic [4:0]  set_flags;
    logic [15:0] distance;
    logic        switched;

    mb_last <= 1'b0;
    frame_clamped <= 1'b0;
    set_flags = 5'd0;
    read_before = model_read(master_address);

    // beat 0 of a clamped frame, which sets nothing in reset
    if (clamped_requested > 0) begin
      frame_clamped <= 1'b1;
      clamped_with_execute = dut.execute_valid;
      set_flags[4] = 1'b1;
      clamped_requested--;
    end

    if (rst) begin
      model_defaults();
    end else begin
      // smp_last of this cycle is counted first
      if (macroblocks_requested > 0) begin
        logic expected_bank;
        switched = model_pending && model_count == model_switch;
        expected_bank = model_active ^ switched;
        if (mb_seq !== model_count || mb_bank !== expected_bank) begin
          mismatched_macroblocks++;
          check(1'b0, $sformatf("macroblock seq %h bank %b, expected %h %b", mb_seq, mb_bank, model_count, expected_bank));
        end
        if (switched) begin
          model_active = ~model_active;
          model_pending = 1'b0;
          last_switch_seq = int'(model_count);
        end
        mb_last <= 1'b1;
        mb_framing <= macroblock_flags[0];
        mb_overrun <= macroblock_flags[1];
        mb_lost <= macroblock_flags[2];
        macroblock_with_execute = dut.execute_valid;
        set_flags[2:0] = macroblock_flags;
        model_count = model_count + 16'd1;
        macroblocks_requested--;
        macroblocks_sent++;
      end

      // Access executed in this cycle, seen through the execute stage
      if (dut.execute_valid) begin
        executions++;
        expected_read = read_before;
        if (master_write) begin
          case (master_address)
            8'h01: model_flags = model_flags & ~master_data[4:0];
            8'h03: begin
              distance = master_data[15:0] - model_count;
              model_switch = master_data[15:0];
              model_pending = !distance[15];
              set_flags[3] = distance[15];
            end
            default: begin
              for (int bank = 0; bank < 2; bank++) begin
                if (master_address == 8'((bank + 1) * 16)) begin
                  model_mode[bank] = master_data[1:0];
                  model_rnd[bank] = master_data[4];
                end
                if (master_address == 8'((bank + 1) * 16 + 1)) model_lambda[bank] = master_data[15:0];
                for (int word = 0; word < 4; word++) begin
                  if (master_address == 8'((bank + 1) * 16 + 4 + word)) model_table[bank][word] = master_data;
                end
              end
            end
          endcase
        end
      end
      model_flags = model_flags | set_flags;
    end
  end

  task automatic send_macroblocks(input int count, input logic [2:0] flags);
    @(negedge clk);
    macroblock_flags = flags;
    macroblocks_requested = count;
    wait (macroblocks_requested == 0);
    @(negedge clk);
  endtask

  task automatic send_clamped(input int count);
    @(negedge clk);
    clamped_requested = count;
    wait (clamped_requested == 0);
    @(negedge clk);
  endtask

  // Register port master
  int acks_seen = 0;
  int acks_unexpected = 0;
  int acks_during_reset = 0;
  bit request_open = 1'b0;
  logic previous_ack = 1'b0;
  bit ack_check_enabled = 1'b1;
  realtime last_ack_time = 0;

  initial begin
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
  end

  // Acknowledge rules: one cycle, only for an open request, low in reset. The synchronous reset clears cfg_ack at
  // the end of its first cycle, so the check starts with the second.
  logic previous_cfg_rst = 1'b0;

  always @(negedge cfg_clk) begin
    if (cfg_ack === 1'b1) begin
      acks_seen++;
      if (previous_ack === 1'b1) begin
        check(1'b0, "cfg_ack high for two cycles");
      end
      if (!request_open && ack_check_enabled) begin
        acks_unexpected++;
        check(1'b0, "cfg_ack without a request");
      end
      if (cfg_rst === 1'b1 && previous_cfg_rst === 1'b1) begin
        acks_during_reset++;
        check(1'b0, "cfg_ack during the cfg_clk reset");
      end
    end
    previous_ack <= cfg_ack;
    previous_cfg_rst <= cfg_rst;
  end

  // One access. The request starts at a falling edge of cfg_clk and drops in the cycle after cfg_ack; gap is the
  // number of cycles for which cfg_req then stays low.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, output bit acknowledged, input int gap = 1,
                        input int hold = 0);
    int waited;
    acknowledged = 1'b0;
    master_write = write;
    master_address = address;
    master_data = data;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    request_open = 1'b1;
    waited = 0;
    while (!acknowledged && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n_pin) begin
        break;
      end
      if (cfg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_value = cfg_rdata;
        last_ack_time = $realtime;
      end
    end
    if (!cfg_rst_n_pin) begin
      request_open = 1'b0;
      cfg_req = 1'b0;
      return;
    end
    check(acknowledged, $sformatf("acknowledge of %s %h", write ? "write" : "read", address));
    repeat (hold) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    request_open = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'hxx;
    cfg_wdata = 32'hxxxxxxxx;
    repeat (gap) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input int gap = 1);
    logic [31:0] unused;
    bit          acknowledged;
    access(1'b1, address, data, unused, acknowledged, gap);
  endtask

  task automatic read_check(input logic [7:0] address, input string what, input int gap = 1);
    logic [31:0] value;
    bit          acknowledged;
    access(1'b0, address, 32'd0, value, acknowledged, gap);
    if (acknowledged) begin
      check_value(value, expected_read, $sformatf("%s at %h", what, address));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          acknowledged;
    access(1'b0, address, 32'd0, value, acknowledged);
    if (acknowledged) begin
      check_value(value, expected, $sformatf("%s at %h", what, address));
    end
  endtask

  // Resets
  task automatic power_up();
    rst_n_pin = 1'b0;
    cfg_rst_n_pin = 1'b0;
    repeat (16) begin
      @(negedge clk);
    end
    rst_n_pin = 1'b1;
    cfg_rst_n_pin = 1'b1;
    repeat (8) begin
      @(negedge cfg_clk);
    end
  endtask

  function automatic bit settings_match_model();
    bit same;
    same = 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      same &= mode[bank] === model_mode[bank];
      same &= rnd[bank] === model_rnd[bank];
      same &= lambda[bank] === model_lambda[bank];
      same &= table_bits[bank] === {model_table[bank][3], model_table[bank][2], model_table[bank][1], model_table[bank][0]};
    end
    return same;
  endfunction

  localparam logic [7:0] SETTINGS_ADDRESSES [12] = '{8'h10, 8'h11, 8'h14, 8'h15, 8'h16, 8'h17,
                                                     8'h20, 8'h21, 8'h24, 8'h25, 8'h26, 8'h27};
  localparam logic [7:0] UNMAPPED_ADDRESSES [9] = '{8'h04, 8'h0F, 8'h12, 8'h13, 8'h18, 8'h1F, 8'h22, 8'h30, 8'hFF};

  // Every register against its default, with constants typed in from the register map
  task automatic check_defaults(input string when_text);
    read_expect(8'h00, 32'h0000_0104, {when_text, " ID"});
    read_expect(8'h01, 32'h0, {when_text, " STATUS"});
    read_expect(8'h02, 32'h0, {when_text, " MB_COUNT"});
    read_expect(8'h03, 32'h0, {when_text, " SWITCH_SEQ"});
    read_expect(8'h10, 32'h3, {when_text, " CTRL0"});
    read_expect(8'h20, 32'h3, {when_text, " CTRL1"});
    foreach (SETTINGS_ADDRESSES[index]) begin
      if (SETTINGS_ADDRESSES[index][3:0] != 4'h0) begin
        read_expect(SETTINGS_ADDRESSES[index], 32'h0, {when_text, " settings word"});
      end
    end
    foreach (UNMAPPED_ADDRESSES[index]) begin
      read_expect(UNMAPPED_ADDRESSES[index], 32'h0, {when_text, " unmapped"});
    end
    check(mode[0] === 2'd3 && mode[1] === 2'd3 && rnd[0] === 1'b0 && rnd[1] === 1'b0, {when_text, " CTRL outputs"});
    check(lambda[0] === 16'd0 && lambda[1] === 16'd0, {when_text, " LAMBDA outputs"});
    check(table_bits[0] === 128'd0 && table_bits[1] === 128'd0, {when_text, " TABLE outputs"});
  endtask

  task automatic fill_settings(input int seed_offset);
    foreach (SETTINGS_ADDRESSES[index]) begin
      write_register(SETTINGS_ADDRESSES[index], $urandom() ^ 32'(seed_offset));
    end
  endtask

  // Tests
  task automatic test_defaults();
    check_defaults("after reset");

    // Read-only and unmapped registers ignore writes, reserved bits read 0
    write_register(8'h00, 32'hFFFF_FFFF);
    write_register(8'h02, 32'hFFFF_FFFF);
    foreach (UNMAPPED_ADDRESSES[index]) begin
      write_register(UNMAPPED_ADDRESSES[index], 32'hFFFF_FFFF);
    end
    check_defaults("after writes to read-only and unmapped addresses");
    write_register(8'h10, 32'hFFFF_FFFF);
    read_expect(8'h10, 32'h13, "CTRL0 reserved bits");
    write_register(8'h11, 32'hFFFF_FFFF);
    read_expect(8'h11, 32'hFFFF, "LAMBDA0 reserved bits");
    write_register(8'h03, 32'hFFFF_0000);
    read_expect(8'h03, 32'h0, "SWITCH_SEQ reserved bits");
    check(executions > 0, "accesses were executed");
  endtask

  task automatic test_banks();
    for (int round = 0; round < 3; round++) begin
      fill_settings(round);
      foreach (SETTINGS_ADDRESSES[index]) begin
        read_check(SETTINGS_ADDRESSES[index], "bank word");
      end
      check(settings_match_model(), "settings outputs against the model");
    end

    // Bank 1 writes leave bank 0 alone
    for (int word = 0; word < 6; word++) begin
      write_register(SETTINGS_ADDRESSES[6 + word], 32'h5A5A_0000 + 32'(word));
    end
    for (int word = 0; word < 6; word++) begin
      read_check(SETTINGS_ADDRESSES[word], "bank 0 after bank 1 writes");
    end
    read_expect(8'h21, 32'h0000_0001, "LAMBDA1 written value");
    read_expect(8'h27, 32'h5A5A_0005, "TABLE1 word 3 written value");
    check(table_bits[1][127:96] === 32'h5A5A_0005 && table_bits[1][31:0] === 32'h5A5A_0002, "TABLE1 output packing");
    check(mode[1] === 2'd0 && rnd[1] === 1'b0, "CTRL1 output");
  endtask

  task automatic test_gap();
    int          start_acks;
    logic [31:0] value;
    bit          acknowledged;

    // Shortest legal gap, alternating writes and reads
    for (int index = 0; index < 24; index++) begin
      write_register(8'h11, 32'(index * 977), 1);
      read_check(8'h11, "LAMBDA0 at the shortest gap", 1);
    end

    // A master that keeps cfg_req high gets no second acknowledge
    start_acks = acks_seen;
    access(1'b1, 8'h21, 32'h1234, value, acknowledged, 1, 40);
    check(acks_seen == start_acks + 1, $sformatf("one acknowledge for a held request, saw %0d", acks_seen - start_acks));
    read_check(8'h21, "LAMBDA1 after a held request", 1);
  endtask

  task automatic test_w1c();
    // Each flag alone, then W1C of single bits
    send_macroblocks(1, 3'b001);
    read_check(8'h01, "STATUS framing");
    send_macroblocks(1, 3'b010);
    send_macroblocks(1, 3'b100);
    read_expect(8'h01, 32'h7, "STATUS framing, overrun and lost");
    write_register(8'h01, 32'h2);
    read_expect(8'h01, 32'h5, "STATUS after clearing overrun");
    write_register(8'h01, 32'h0);
    read_expect(8'h01, 32'h5, "STATUS after writing zero");
    write_register(8'h01, 32'hFFFF_FFFF);
    read_expect(8'h01, 32'h0, "STATUS after clearing all");
    read_expect(8'h02, 32'd3, "MB_COUNT after three macroblocks");

    // Late flag from a SWITCH_SEQ behind the count, then its own W1C
    write_register(8'h03, 32'd1);
    read_expect(8'h01, 32'h8, "STATUS late");
    write_register(8'h01, 32'h8);
    read_expect(8'h01, 32'h0, "STATUS late cleared");

    // A flag set in the cycle of its clear stays set
    for (int offset = -1; offset <= 2; offset++) begin
      fork
        write_register(8'h01, 32'hF);
        begin
          wait (dut.access_valid === 1'b1);
          repeat (1 + offset) begin
            @(posedge clk);
          end
          macroblock_flags = 3'b111;
          macroblocks_requested = 1;
          wait (macroblocks_requested == 0);
        end
      join
      read_check(8'h01, $sformatf("STATUS with set and clear at offset %0d", offset));
      if (offset >= 0) begin
        read_expect(8'h01, 32'h7, $sformatf("flags set at or after the clear survive, offset %0d", offset));
      end else begin
        read_expect(8'h01, 32'h0, "flags set before the clear are cleared");
      end
      write_register(8'h01, 32'hF);
    end

    // IDLE_BUSY follows the bank that is not active
    for (int busy = 0; busy < 4; busy++) begin
      bank_busy = 2'(busy);
      read_check(8'h01, $sformatf("STATUS with bank_busy %b", 2'(busy)));
    end
    bank_busy = 2'b00;
  endtask

  task automatic test_switch();
    int start_count;
    int previous_switch;

    // Arm a switch two macroblocks ahead
    start_count = int'(model_count);
    write_register(8'h03, 32'(start_count + 2));
    read_expect(8'h01, 32'h200, "STATUS pending");
    send_macroblocks(2, 3'b000);
    read_expect(8'h01, 32'h200, "still pending before the target");
    send_macroblocks(1, 3'b000);
    check(last_switch_seq == start_count + 2, $sformatf("switch at %0d, expected %0d", last_switch_seq, start_count + 2));
    read_expect(8'h01, 32'h100, "STATUS active bank 1 after the switch");
    send_macroblocks(3, 3'b000);
    read_expect(8'h01, 32'h100, "no further switch");

    // Target equal to the count is the very next macroblock
    write_register(8'h03, {16'd0, model_count});
    send_macroblocks(1, 3'b000);
    read_expect(8'h01, 32'h000, "switch back to bank 0 on the next macroblock");

    // Late: one behind the count
    write_register(8'h03, {16'd0, model_count - 16'd1});
    read_expect(8'h01, 32'h008, "late write, not armed");
    write_register(8'h01, 32'h8);

    // A new write replaces a pending one
    write_register(8'h03, {16'd0, model_count + 16'd5});
    write_register(8'h03, {16'd0, model_count + 16'd2});
    send_macroblocks(8, 3'b000);
    check(last_switch_seq == int'(model_count) - 6, "replaced target switched");
    read_expect(8'h01, 32'h100, "one switch for two writes");

    // Distance limits: 32767 ahead is armed, 32768 ahead is late
    write_register(8'h03, {16'd0, model_count + 16'd32767});
    read_expect(8'h01, 32'h300, "32767 ahead armed");
    write_register(8'h03, {16'd0, model_count + 16'd32768});
    read_expect(8'h01, 32'h108, "32768 ahead late");
    write_register(8'h01, 32'h8);

    // Count wraps through 0xFFFF, and a target just past zero is ahead of it
    send_macroblocks(65536 - int'(model_count) - 3, 3'b000);
    read_expect(8'h02, 32'hFFFD, "MB_COUNT before the wrap");
    write_register(8'h03, 32'h0001);
    read_expect(8'h01, 32'h300, "target past the wrap armed");
    previous_switch = last_switch_seq;
    send_macroblocks(4, 3'b000);
    read_expect(8'h02, 32'h0001, "MB_COUNT after the wrap");
    check(last_switch_seq == previous_switch && model_active == 1'b1, "no switch before the target");
    send_macroblocks(1, 3'b000);
    check(last_switch_seq == 1, "switch at sequence 1 after the wrap");
    read_expect(8'h01, 32'h000, "bank 0 after the wrap");
    check(mismatched_macroblocks == 0, "mb_seq and mb_bank at every smp_last");
  endtask

  // CLAMPED from frame_clamped, its W1C and reset, and REVISION in ID
  task automatic test_clamped();
    logic [31:0] id_writes [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0201};

    read_expect(8'h00, 32'h0000_0104, "ID with REVISION 1 and LANES 4");
    foreach (id_writes[index]) begin
      write_register(8'h00, id_writes[index]);
      read_expect(8'h00, 32'h0000_0104, $sformatf("ID after a write of %h", id_writes[index]));
    end

    // set by one cycle of frame_clamped, not by idle cycles
    repeat (40) begin
      @(negedge clk);
    end
    read_expect(8'h01, 32'h0, "STATUS with frame_clamped low");
    send_clamped(1);
    read_expect(8'h01, 32'h10, "STATUS CLAMPED");
    read_check(8'h01, "STATUS CLAMPED against the model");

    // W1C: only a 1 in bit 4 clears it
    write_register(8'h01, 32'h0);
    read_expect(8'h01, 32'h10, "CLAMPED after writing zero");
    write_register(8'h01, 32'hF);
    read_expect(8'h01, 32'h10, "CLAMPED after W1C of bits 3 to 0");
    write_register(8'h01, 32'hFFFF_FFEF);
    read_expect(8'h01, 32'h10, "CLAMPED after W1C of every bit but 4");
    write_register(8'h01, 32'h10);
    read_expect(8'h01, 32'h0, "CLAMPED cleared");

    // next to the other flags, each cleared alone
    send_macroblocks(1, 3'b111);
    send_clamped(2);
    read_expect(8'h01, 32'h17, "CLAMPED with FRAMING, OVERRUN and LOST");
    write_register(8'h01, 32'h10);
    read_expect(8'h01, 32'h7, "FRAMING, OVERRUN and LOST after W1C of CLAMPED");
    send_clamped(1);
    write_register(8'h01, 32'h7);
    read_expect(8'h01, 32'h10, "CLAMPED after W1C of FRAMING, OVERRUN and LOST");
    write_register(8'h01, 32'h1F);
    read_expect(8'h01, 32'h0, "STATUS after clearing all five");

    // a set in the cycle of its clear stays set
    for (int offset = -2; offset <= 2; offset++) begin
      fork
        write_register(8'h01, 32'h10);
        begin
          wait (dut.access_valid === 1'b1);
          repeat (1 + offset) begin
            @(posedge clk);
          end
          clamped_requested = 1;
          wait (clamped_requested == 0);
        end
      join
      check(clamped_with_execute == (offset == 0), $sformatf("frame_clamped placed at offset %0d", offset));
      read_check(8'h01, $sformatf("STATUS with set and clear at offset %0d", offset));
      read_expect(8'h01, (offset >= 0) ? 32'h10 : 32'h0, $sformatf("CLAMPED set at offset %0d from its W1C", offset));
      write_register(8'h01, 32'h10);
    end

    // rst_n clears it, and a pulse while rst_n is low sets nothing
    send_clamped(1);
    read_expect(8'h01, 32'h10, "CLAMPED before rst_n");
    @(negedge clk);
    rst_n_pin = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    clamped_requested = 1;
    repeat (12) begin
      @(negedge clk);
    end
    rst_n_pin = 1'b1;
    repeat (8) begin
      @(negedge cfg_clk);
    end
    read_expect(8'h01, 32'h0, "STATUS after rst_n");
    read_expect(8'h00, 32'h0000_0104, "ID after rst_n");
    send_clamped(1);
    read_expect(8'h01, 32'h10, "CLAMPED set again after rst_n");
  endtask

  // A SWITCH_SEQ write whose execute cycle is offset from an smp_last. At offset 0 the smp_last is counted first
  // and its own match test uses the old state.
  task automatic test_same_cycle();
    logic [15:0] count_at_start;

    for (int offset = -1; offset <= 2; offset++) begin
      for (int target_case = 0; target_case < 3; target_case++) begin
        logic [15:0] target;
        bit          old_active;

        // target_case 0: the smp_last's own sequence number, 1: the one after, 2: an older pending target
        count_at_start = model_count;
        old_active = model_active;
        if (target_case == 2) begin
          write_register(8'h03, {16'd0, count_at_start});
        end
        target = target_case == 1 ? count_at_start + 16'd1 : count_at_start;
        if (target_case == 2) begin
          target = count_at_start + 16'd3;
        end
        fork
          write_register(8'h03, {16'd0, target});
          begin
            wait (dut.access_valid === 1'b1);
            repeat (1 + offset) begin
              @(posedge clk);
            end
            macroblock_flags = 3'b000;
            macroblocks_requested = 1;
            wait (macroblocks_requested == 0);
          end
        join
        read_check(8'h01, $sformatf("STATUS, offset %0d case %0d", offset, target_case));
        check(macroblock_with_execute == (offset == 0), $sformatf("smp_last placed at offset %0d", offset));
        if (offset == 0) begin
          case (target_case)
            0: begin
              check(model_flags[3] && !model_pending, "same cycle, own sequence number: late");
              check(model_active == old_active, "same cycle, own sequence number: no switch");
            end
            1: check(!model_flags[3] && model_pending, "same cycle, next sequence number: armed");
            default: begin
              check(model_active != old_active && last_switch_seq == int'(count_at_start), "same cycle, old target used");
              check(model_pending, "same cycle, new target armed");
            end
          endcase
        end
        send_macroblocks(4, 3'b000);
        write_register(8'h01, 32'hF);
        read_check(8'h01, "STATUS after the follow-up macroblocks");
      end
    end
    check(mismatched_macroblocks == 0, "mb_seq and mb_bank at every smp_last");
  endtask

  // rst_n alone, pulled low for 16 clk cycles at every clk cycle offset of a transfer. At a negative offset the
  // request is raised during the reset or just after it.
  task automatic test_rst_sweep();
    int acked_before = 0;
    int acked_during = 0;
    int acked_after = 0;

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -20; offset < 48; offset++) begin
        logic [31:0] value;
        logic [31:0] written;
        bit          acknowledged;
        realtime     fall_time;
        realtime     rise_time;
        realtime     ack_time;

        written = 32'hA000 + 32'(offset);
        fill_settings(offset);
        write_register(8'h11, 32'h0000_5555);
        send_macroblocks(2, 3'b011);
        fall_time = 0;
        rise_time = 0;
        fork
          begin
            repeat (-offset) begin
              @(negedge clk);
            end
            access(kind == 0, 8'h11, written, value, acknowledged);
            ack_time = last_ack_time;
          end
          begin
            repeat (offset) begin
              @(negedge clk);
            end
            rst_n_pin = 1'b0;
            fall_time = $realtime;
            repeat (16) begin
              @(negedge clk);
            end
            rst_n_pin = 1'b1;
            rise_time = $realtime;
          end
        join
        check(acknowledged, $sformatf("acknowledged with rst_n at offset %0d", offset));
        if (ack_time < fall_time) acked_before++;
        else if (ack_time > rise_time) acked_after++;
        else acked_during++;
        if (kind == 0) begin
          if (ack_time > rise_time) begin
            read_expect(8'h11, {16'd0, written[15:0]}, $sformatf("write acknowledged after the reset applied, offset %0d", offset));
          end else begin
            read_expect(8'h11, 32'h0, $sformatf("write acknowledged before the reset end lost, offset %0d", offset));
          end
        end else if (ack_time > rise_time) begin
          check_value(value, 32'h0, $sformatf("read acknowledged after the reset returns the default, offset %0d", offset));
        end else if (ack_time < fall_time) begin
          check_value(value, 32'h5555, $sformatf("read acknowledged before the reset, offset %0d", offset));
        end
        read_check(8'h11, "LAMBDA0 against the model");
        read_expect(8'h02, 32'h0, "MB_COUNT after rst_n");
        read_expect(8'h01, 32'h0, "STATUS after rst_n");
        read_expect(8'h24, 32'h0, "TABLE1 word 0 after rst_n");
        check(settings_match_model(), "settings outputs after rst_n");
      end
    end
    check(acks_unexpected == 0, "no acknowledge without a request");
    $display("rst_n sweep: acknowledged before the reset %0d, during %0d, after %0d", acked_before, acked_during, acked_after);
    check(acked_before > 0 && acked_during > 0 && acked_after > 0, "the sweep reaches every phase of the transfer");
  endtask

  // cfg_rst_n alone, 4 cfg_clk cycles, at every cfg_clk offset of a transfer; then an access in the first
  // cycle after it rises. At a negative offset the request is raised after the pin has fallen.
  task automatic test_cfg_rst_sweep(input bit with_rst);
    int acked = 0;
    int applied = 0;
    int dropped = 0;

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -2; offset < 14; offset++) begin
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] written;
        bit          acknowledged;
        int          executions_before;

        fill_settings(offset + 100);
        write_register(8'h21, 32'h0000_1111);
        old_value = 32'h1111;
        written = 32'h0000_B000 + 32'(offset);
        executions_before = executions;
        ack_check_enabled = 1'b0;
        fork
          begin
            repeat (-offset) begin
              @(negedge cfg_clk);
            end
            access(kind == 0, 8'h21, written, value, acknowledged);
          end
          begin
            repeat (offset) begin
              @(negedge cfg_clk);
            end
            cfg_rst_n_pin = 1'b0;
            if (with_rst) begin
              rst_n_pin = 1'b0;
            end
            repeat (4) begin
              @(negedge cfg_clk);
            end
          end
        join
        cfg_req = 1'b0;
        cfg_rst_n_pin = 1'b1;
        rst_n_pin = 1'b1;
        ack_check_enabled = 1'b1;

        // First access right after the reset
        read_check(8'h21, $sformatf("LAMBDA1 in the first cycle after the reset, offset %0d", offset));
        if (with_rst) begin
          check_value(expected_read, 32'h0, "LAMBDA1 default after both resets");
        end else if (acknowledged) begin
          check(kind == 1 || expected_read == {16'd0, written[15:0]}, "write acknowledged before the reset applied");
        end else begin
          check(expected_read == old_value || expected_read == {16'd0, written[15:0]}, $sformatf("LAMBDA1 old or new after a withdrawn write, offset %0d", offset));
        end
        check(executions - executions_before <= 2, "withdrawn access executed at most once");
        if (acknowledged) acked++;
        else if (executions - executions_before == 2) applied++;
        else dropped++;
        check(settings_match_model(), "settings kept over the cfg_clk reset");
        read_check(8'h10, "CTRL0 kept");
        read_check(8'h17, "TABLE0 word 3 kept");
      end
    end
    check(acks_during_reset == 0, "cfg_ack low in the cfg_clk reset");
    $display("cfg_rst_n sweep: acknowledged %0d, executed without acknowledge %0d, withdrawn unexecuted %0d", acked, applied, dropped);
    check(acked > 0 && applied > 0 && dropped > 0, "the sweep reaches every phase of the transfer");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    rst_n_pin = 1'b0;
    cfg_rst_n_pin = 1'b0;
    power_up();
    case (test_name)
      "defaults": test_defaults();
      "banks": test_banks();
      "gap": test_gap();
      "w1c": test_w1c();
      "switch": test_switch();
      "same_cycle": test_same_cycle();
      "rst_sweep": test_rst_sweep();
      "cfg_rst_sweep": test_cfg_rst_sweep(1'b0);
      "both_sweep": test_cfg_rst_sweep(1'b1);
      "clamped": test_clamped();
      default: begin
        test_defaults();
        test_banks();
        test_gap();
        test_w1c();
        test_switch();
        test_same_cycle();
        test_clamped();
        test_rst_sweep();
        test_cfg_rst_sweep(1'b0);
        test_cfg_rst_sweep(1'b1);
      end
    endcase
    repeat (4) begin
      @(negedge cfg_clk);
    end
    $display("fme_cfg_tb %s: %0d passed, %0d failed", test_name, passed, failed);
    if (failed != 0 || passed == 0) begin
      $display("FAIL");
      $fatal(1, "fme_cfg_tb %s failed", test_name);
    end
    $display("PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
