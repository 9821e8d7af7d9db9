// Enable counts of the top's main register groups for the power split by unit.

// FIFOS
// Every entry of a queue is counted with its own write enable.
module power_fifo_counts #(
  parameter int WIDTH        = 8,
  parameter int DEPTH        = 2,
  parameter int POINTER_BITS = 1,
  parameter int COUNT_BITS   = 2
) (
  input logic                    clk,
  input logic                    push,
  input logic                    pop,
  input logic [POINTER_BITS-1:0] write_pointer,
  input logic [POINTER_BITS-1:0] read_pointer,
  input logic [COUNT_BITS-1:0]   count,
  input logic [WIDTH-1:0]        storage [DEPTH]
);

  for (genvar index = 0; index < DEPTH; index++) begin : power_entry
    enable_count #(.NAME("storage"), .WIDTH(WIDTH), .CONDITION("push into the entry"))
      power_storage (.clk(clk), .enable(push && (write_pointer == POINTER_BITS'(index))), .value(storage[index]));
  end

  enable_count #(.NAME("write_pointer"), .WIDTH(POINTER_BITS), .CONDITION("push"))
    power_write_pointer (.clk(clk), .enable(push), .value(write_pointer));
  enable_count #(.NAME("read_pointer"), .WIDTH(POINTER_BITS), .CONDITION("pop"))
    power_read_pointer (.clk(clk), .enable(pop), .value(read_pointer));
  enable_count #(.NAME("count"), .WIDTH(COUNT_BITS), .CONDITION("push || pop"))
    power_count (.clk(clk), .enable(push || pop), .value(count));

endmodule

bind tdec_fifo power_fifo_counts #(.WIDTH(WIDTH), .DEPTH(DEPTH), .POINTER_BITS(POINTER_BITS), .COUNT_BITS(COUNT_BITS))
  power_counts (.clk(clk), .push(push), .pop(pop), .write_pointer(write_pointer), .read_pointer(read_pointer),
    .count(count), .storage(storage));

// STAGING
bind tdec enable_count #(.NAME("u_staging.record"), .WIDTH(69), .CONDITION("record buffer 0 open"))
  power_staging_record (.clk(clk), .enable(!u_staging.full[0] && (u_staging.fill_index == 1'b0)),
    .value(u_staging.record[0]));
bind tdec enable_count #(.NAME("u_staging.record"), .WIDTH(69), .CONDITION("record buffer 1 open"))
  power_staging_record_2 (.clk(clk), .enable(!u_staging.full[1] && (u_staging.fill_index == 1'b1)),
    .value(u_staging.record[1]));
bind tdec enable_count #(.NAME("u_stage_ram0.rdata"), .WIDTH(30), .LAG(1), .CONDITION("a read in the cycle before"))
  power_stage_ram0_rdata (.clk(clk), .enable(u_stage_ram0.access && !u_stage_ram0.write),
    .value(u_stage_ram0.rdata[29:0]));
bind tdec enable_count #(.NAME("u_stage_ram1.rdata"), .WIDTH(30), .LAG(1), .CONDITION("a read in the cycle before"))
  power_stage_ram1_rdata (.clk(clk), .enable(u_stage_ram1.access && !u_stage_ram1.write),
    .value(u_stage_ram1.rdata[29:0]));

// DISPATCHER
bind tdec enable_count #(.NAME("u_dispatcher.engine_in_data"), .WIDTH(30), .CONDITION("lane_advance of the engine"))
  power_dispatcher_engine_in_data (.clk(clk), .enable(u_dispatcher.lane_advance[0]),
    .value(u_dispatcher.engine_in_data[0]));
bind tdec enable_count #(.NAME("u_dispatcher.engine_in_data"), .WIDTH(30), .CONDITION("lane_advance of the engine"))
  power_dispatcher_engine_in_data_2 (.clk(clk), .enable(u_dispatcher.lane_advance[1]),
    .value(u_dispatcher.engine_in_data[1]));
bind tdec enable_count #(.NAME("u_dispatcher.engine_in_data"), .WIDTH(30), .CONDITION("lane_advance of the engine"))
  power_dispatcher_engine_in_data_3 (.clk(clk), .enable(u_dispatcher.lane_advance[2]),
    .value(u_dispatcher.engine_in_data[2]));
bind tdec enable_count #(.NAME("u_dispatcher.engine_in_data"), .WIDTH(30), .CONDITION("lane_advance of the engine"))
  power_dispatcher_engine_in_data_4 (.clk(clk), .enable(u_dispatcher.lane_advance[3]),
    .value(u_dispatcher.engine_in_data[3]));
bind tdec enable_count #(.NAME("u_dispatcher.skid_data"), .WIDTH(30), .CONDITION("beat_pop"))
  power_dispatcher_skid_data (.clk(clk), .enable(u_dispatcher.beat_pop),
    .value(u_dispatcher.skid_data));

// COLLECTOR
bind tdec enable_count #(.NAME("u_collector.skid_data"), .WIDTH(32), .CONDITION("dout_valid && !dout_ready && push"))
  power_collector_skid_data (.clk(clk), .enable(u_collector.dout_valid && !u_collector.dout_ready && u_collector.push),
    .value(u_collector.skid_data));
bind tdec enable_count #(.NAME("u_collector.crc"), .WIDTH(32), .CONDITION("burst_start || pop_byte"))
  power_collector_crc (.clk(clk), .enable(u_collector.burst_start || u_collector.pop_byte),
    .value(u_collector.crc));
bind tdec enable_count #(.NAME("u_collector.dout_data"), .WIDTH(32), .CONDITION("!dout_valid || dout_ready"))
  power_collector_dout_data (.clk(clk), .enable(!u_collector.dout_valid || u_collector.dout_ready),
    .value(u_collector.dout_data));
bind tdec enable_count #(.NAME("u_collector.pack"), .WIDTH(24), .CONDITION("pop_byte"))
  power_collector_pack (.clk(clk), .enable(u_collector.pop_byte),
    .value(u_collector.pack[23:0]));

// DEPUNCTURER
bind tdec enable_count #(.NAME("u_depuncturer.entry"), .WIDTH(70), .CONDITION("answer_taken"))
  power_depuncturer_entry (.clk(clk), .enable(u_depuncturer.answer_taken),
    .value(u_depuncturer.entry));
bind tdec enable_count #(.NAME("u_depuncturer.beat_data"), .WIDTH(30), .CONDITION("beat_take"))
  power_depuncturer_beat_data (.clk(clk), .enable(u_depuncturer.beat_take),
    .value(u_depuncturer.beat_data));
bind tdec enable_count #(.NAME("u_depuncturer.couple"), .WIDTH(30), .CONDITION("data_enable && assemble_step"))
  power_depuncturer_couple (.clk(clk), .enable(u_depuncturer.data_enable && u_depuncturer.assemble_step),
    .value(u_depuncturer.couple));
bind tdec enable_count #(.NAME("u_depuncturer.stage_word"), .WIDTH(30), .CONDITION("write_low"))
  power_depuncturer_stage_word (.clk(clk), .enable(u_depuncturer.write_low),
    .value(u_depuncturer.stage_word));

// WAVEFORM TABLE AND AHB SLAVE
bind tdec enable_count #(.NAME("u_waveform_table.g_entry.fields"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("the entry's gate enable"))
  power_waveform_table_g_entry_fields (.clk(hclk), .enable(u_waveform_table.g_entry[0].write_enable),
    .value(u_waveform_table.g_entry[0].fields));
bind tdec enable_count #(.NAME("u_waveform_table.g_entry.fields"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("the entry's gate enable"))
  power_waveform_table_g_entry_fields_2 (.clk(hclk), .enable(u_waveform_table.g_entry[1].write_enable),
    .value(u_waveform_table.g_entry[1].fields));
bind tdec enable_count #(.NAME("u_waveform_table.g_entry.fields"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("the entry's gate enable"))
  power_waveform_table_g_entry_fields_3 (.clk(hclk), .enable(u_waveform_table.g_entry[2].write_enable),
    .value(u_waveform_table.g_entry[2].fields));
bind tdec enable_count #(.NAME("u_waveform_table.g_entry.fields"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("the entry's gate enable"))
  power_waveform_table_g_entry_fields_4 (.clk(hclk), .enable(u_waveform_table.g_entry[3].write_enable),
    .value(u_waveform_table.g_entry[3].fields));
bind tdec enable_count #(.NAME("u_waveform_table.g_entry.fields"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("the entry's gate enable"))
  power_waveform_table_g_entry_fields_5 (.clk(hclk), .enable(u_waveform_table.g_entry[4].write_enable),
    .value(u_waveform_table.g_entry[4].fields));
bind tdec enable_count #(.NAME("u_waveform_table.g_entry.fields"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("the entry's gate enable"))
  power_waveform_table_g_entry_fields_6 (.clk(hclk), .enable(u_waveform_table.g_entry[5].write_enable),
    .value(u_waveform_table.g_entry[5].fields));
bind tdec enable_count #(.NAME("u_waveform_table.g_entry.fields"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("the entry's gate enable"))
  power_waveform_table_g_entry_fields_7 (.clk(hclk), .enable(u_waveform_table.g_entry[6].write_enable),
    .value(u_waveform_table.g_entry[6].fields));
bind tdec enable_count #(.NAME("u_waveform_table.g_entry.fields"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("the entry's gate enable"))
  power_waveform_table_g_entry_fields_8 (.clk(hclk), .enable(u_waveform_table.g_entry[7].write_enable),
    .value(u_waveform_table.g_entry[7].fields));
bind tdec enable_count #(.NAME("u_waveform_table.fetch_answer"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("request_open"))
  power_waveform_table_fetch_answer (.clk(hclk), .enable(u_waveform_table.request_open),
    .value(u_waveform_table.fetch_answer));
bind tdec enable_count #(.NAME("u_ahb_slave.hold_entry"), .CLOCK("hclk"), .WIDTH(70), .CONDITION("always"))
  power_ahb_slave_hold_entry (.clk(hclk), .enable(1'b1),
    .value(u_ahb_slave.hold_entry));
bind tdec enable_count #(.NAME("u_ahb_slave.write_data"), .CLOCK("hclk"), .WIDTH(32), .CONDITION("address_valid && address_write"))
  power_ahb_slave_write_data (.clk(hclk), .enable(u_ahb_slave.address_valid && u_ahb_slave.address_write),
    .value(u_ahb_slave.write_data));
bind tdec enable_count #(.NAME("u_ahb_slave.write_word"), .CLOCK("hclk"), .WIDTH(10), .CONDITION("address_valid && address_write"))
  power_ahb_slave_write_word (.clk(hclk), .enable(u_ahb_slave.address_valid && u_ahb_slave.address_write),
    .value(u_ahb_slave.write_word));
bind tdec enable_count #(.NAME("u_ahb_slave.read_value"), .CLOCK("hclk"), .WIDTH(32), .CONDITION("always"))
  power_ahb_slave_read_value (.clk(hclk), .enable(1'b1),
    .value(u_ahb_slave.read_value));

// COUNTERS
bind tdec enable_count #(.NAME("u_counters.done"), .WIDTH(16), .CONDITION("always"))
  power_counters_done (.clk(clk), .enable(1'b1),
    .value(u_counters.done));
bind tdec enable_count #(.NAME("u_counters.dropped"), .WIDTH(16), .CONDITION("always"))
  power_counters_dropped (.clk(clk), .enable(1'b1),
    .value(u_counters.dropped));
bind tdec enable_count #(.NAME("u_counters.discarded"), .WIDTH(16), .CONDITION("always"))
  power_counters_discarded (.clk(clk), .enable(1'b1),
    .value(u_counters.discarded));
bind tdec enable_count #(.NAME("u_counters.snapshot_answer"), .WIDTH(16), .CONDITION("request_open"))
  power_counters_snapshot_answer (.clk(clk), .enable(u_counters.request_open),
    .value(u_counters.snapshot_answer));
