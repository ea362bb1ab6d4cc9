// Top-level testbench with checks of internal invariants that the port checks cannot see
module mmse_invariants_tb;
  timeunit 1ns;
  timeprecision 1ps;

  mmse_precoder_tb bench ();

  int fusion_samples = 0;
  int chain_starts = 0;
  int port1_uses = 0;

  final begin
    $display("checked: %0d fusion samples, %0d chain starts, %0d coefficients used by lane 1",
             fusion_samples, chain_starts, port1_uses);
  end

  // Checked while the core is out of reset
  logic checking;

  assign checking = bench.core_rst_n && !bench.dut.core_rst;

  // Pass codes of the inversion sequencer
  localparam logic [3:0] PASS_FACTOR = 4'd4;
  localparam logic [3:0] PASS_BACK = 4'd5;
  localparam logic [3:0] PASS_DIAGONAL = 4'd6;

  // Fusion reads
  // A bank's read data register only loads in the cycle after a read, so the
  // word that fusion samples must come from a read of that bank two cycles before.
  logic [1:0] srs_read [2] = '{default: '0};
  logic [1:0] csi_read [2] = '{default: '0};
  logic       fusion_sample;
  logic       pair;

  assign fusion_sample = bench.dut.u_lanes.u_fusion.u_sample_gate.enable;
  assign pair = bench.dut.fuse_bank;

  always @(posedge bench.core_clk) begin
    if (checking && fusion_sample) begin
      fusion_samples++;
      fusion_samples_bank_word_two_cycles_after_its_read: assert (srs_read[1][pair] && csi_read[1][pair])
      else begin
        bench.report_error($sformatf("invariant fusion_samples_bank_word_two_cycles_after_its_read: pair %0d sampled without a read two cycles before",
                                     pair));
      end
    end
    srs_read[0] <= bench.dut.srs_bank_enable & ~bench.dut.srs_bank_write;
    csi_read[0] <= bench.dut.csi_bank_enable & ~bench.dut.csi_bank_write;
    srs_read[1] <= srs_read[0];
    csi_read[1] <= csi_read[0];
  end

  // Inversion chains
  logic [3:0] pass_before = '0;
  logic [1:0] group_before = '0;
  logic       chain_begins;

  assign chain_begins = (bench.dut.u_inversion.u_sequencer.pass inside {PASS_FACTOR, PASS_BACK, PASS_DIAGONAL})
                        && (bench.dut.u_inversion.u_sequencer.pass != pass_before
                            || bench.dut.u_inversion.u_sequencer.group != group_before);

  always @(posedge bench.core_clk) begin
    if (checking && chain_begins) begin
      chain_starts++;
      chain_pass_begins_at_slot_zero: assert (bench.dut.u_inversion.u_sequencer.slot == '0)
      else begin
        bench.report_error($sformatf("invariant chain_pass_begins_at_slot_zero: pass %0d group %0d begins at slot %0d",
                                     bench.dut.u_inversion.u_sequencer.pass, bench.dut.u_inversion.u_sequencer.group,
                                     bench.dut.u_inversion.u_sequencer.slot));
      end
    end
    pass_before <= bench.dut.u_inversion.u_sequencer.pass;
    group_before <= bench.dut.u_inversion.u_sequencer.group;
  end

  // Coefficients used by lane 1
  // Lane l forms the weights of users l, l + LANES and so on, so with 2 to 4
  // lanes port 1 never reads column 2 for a lane that uses the coefficient.
  logic [5:0] port1_address_before = '0;

  always @(posedge bench.core_clk) begin
    if (checking && bench.dut.u_lanes.lane_valid && bench.dut.u_lanes.prec_pass) begin
      port1_uses++;
      coefficient_port1_never_reads_column2_in_precoder_pass: assert (port1_address_before[2:0] != 3'd2)
      else begin
        bench.report_error($sformatf("invariant coefficient_port1_never_reads_column2_in_precoder_pass: port 1 read C[%0d][2]",
                                     port1_address_before[5:3]));
      end
    end
    port1_address_before <= bench.dut.coef_read_addr[11:6];
  end

endmodule
