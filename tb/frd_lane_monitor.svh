// Watches the channelizer inputs and the tone corrections. Inputs are stepped through the model one edge
// late, and every correction is matched, in order, to the oldest sample still open on its lane.
class frd_lane_monitor;
  localparam int LANES = 6;
  localparam int LATENCY = 18;
  localparam int GIVE_UP = 30;            // edges after which a missing correction is reported
  virtual frd_lane_if lanes_vif;
  virtual frd_clock_if clocks;
  frd_lane_model model;
  bit [LANES-1:0]    held_valid;
  bit [8*LANES-1:0]  held_channel;
  bit [16*LANES-1:0] held_sample;
  bit [LANES-1:0]    held_frame_start;
  bit                held_reset_low;
  bit                tc_quiet;            // no correction may appear (memory BIST)
  longint            tc_quiet_since;

  function new(virtual frd_lane_if lanes_vif, virtual frd_clock_if clocks, frd_lane_model model);
    this.lanes_vif = lanes_vif;
    this.clocks = clocks;
    this.model = model;
    held_valid = 0;
    held_frame_start = 0;
    held_reset_low = 1;
    tc_quiet = 0;
  endfunction

  function void check_corrections(longint out_edge);
    frd_expect head;
    bit valid;
    int channel;
    bit [15:0] phase;
    int latency;
    for (int lane = 0; lane < LANES; lane++) begin
      valid = lanes_vif.tc_valid[lane];
      channel = lanes_vif.tc_channel[8*lane +: 8];
      phase = lanes_vif.tc_phase[16*lane +: 16];

      if (valid && tc_quiet)
        frd_report::fail($sformatf("tc_valid on lane %0d at edge %0d during memory BIST", lane, out_edge));

      // samples whose correction is overdue; a maybe sample past its slot was dropped by the lane
      while (model.expects[lane].size() > 0) begin
        head = model.expects[lane].get(0);
        if (head.take_edge + GIVE_UP < out_edge) begin
          void'(model.expects[lane].pop_front());
          if (head.maybe)
            model.settle(lane, head, 0);
          else
            frd_report::fail($sformatf("lane %0d: no correction for channel %0d taken at edge %0d", lane,
                                       head.channel, head.take_edge));
        end else if (head.maybe && (head.take_edge + LATENCY < out_edge || (valid && head.channel != channel))) begin
          void'(model.expects[lane].pop_front());
          model.settle(lane, head, 0);
        end else
          break;
      end
      if (!valid)
        continue;

      if (model.expects[lane].size() == 0) begin
        frd_report::fail($sformatf("lane %0d: correction for channel %0d at edge %0d with no sample open", lane,
                                   channel, out_edge));
        continue;
      end
      head = model.expects[lane].get(0);
      latency = int'(out_edge - head.take_edge);
      if (head.channel != channel) begin
        frd_report::fail($sformatf("lane %0d: correction at edge %0d for channel %0d, expected channel %0d taken at %0d",
                                   lane, out_edge, channel, head.channel, head.take_edge));
        continue;
      end
      void'(model.expects[lane].pop_front());
      if (head.maybe)
        model.settle(lane, head, 1);
      model.corrections++;
      if (model.first_correction_edge == 0)
        model.first_correction_edge = out_edge;
      model.last_correction_edge = out_edge;
      if (latency < model.latency_min)
        model.latency_min = latency;
      if (latency > model.latency_max)
        model.latency_max = latency;
      if (latency != LATENCY)
        frd_report::fail($sformatf("lane %0d channel %0d: correction %0d cycles after its sample, not %0d", lane,
                                   channel, latency, LATENCY));
      if (head.known)
        model.ramp_judge(lane, head, phase);
      if (head.known && phase != head.phase) begin
        frd_report::fail($sformatf("lane %0d channel %0d taken at edge %0d: tc_phase %h, expected %h%s", lane, channel,
                                   head.take_edge, phase, head.phase, model.ramp_explain(lane, head, phase)));
        // the model's state of the channel is wrong from here on, so it is no longer checked
        model.state_a_known[lane][channel] = 0;
        model.state_b_known[lane][channel] = 0;
      end
    end
  endfunction

  task run();
    forever begin
      longint edge_index;
      @(posedge clocks.core_tick);
      edge_index = clocks.core_edge + 1;        // the edge about to come
      if (!clocks.core_reset_acted)
        ;
      else if (clocks.rst_core_n === 1'b1)
        check_corrections(edge_index - 1);
      else if (lanes_vif.tc_valid != 0 && held_reset_low)
        frd_report::fail($sformatf("tc_valid %b while rst_core_n is low", lanes_vif.tc_valid));
      if (clocks.rst_core_n === 1'b1 && !held_reset_low)
        model.step(edge_index - 1, held_valid, held_channel, held_sample, held_frame_start, 0);
      else
        model.step(edge_index - 1, 0, 0, 0, 0, 1);
      held_valid = lanes_vif.ch_valid;
      held_channel = lanes_vif.ch_channel;
      held_sample = lanes_vif.ch_sample;
      held_frame_start = lanes_vif.ch_frame_start;
      held_reset_low = (clocks.rst_core_n !== 1'b1);
    end
  endtask
endclass
