module ubd_tracker
  import ubd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic             in_burst_start,
  input  logic [1:0][15:0] in_time,
  input  logic [1:0][1:0]  in_relation,

  input  logic [1:0]       window_filled,
  input  logic [1:0][50:0] window_sfc,
  input  logic [1:0][8:0]  window_count,
  output logic [1:0]       window_release,

  output logic             hist_rd_en,
  output logic [8:0]       hist_rd_addr,
  // bits above the grant entry are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      hist_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             track_valid,
  output logic [31:0]      track_data,
  output logic             track_burst_start,
  output logic             track_alloc,
  output logic             track_open,
  output logic             track_end,
  output logic [15:0]      track_offset,
  output logic [15:0]      track_size,
  output logic [15:0]      track_start_time,
  output logic [6:0]       track_onu,
  output logic             track_dbru,
  output logic             track_ploam,
  output logic [50:0]      track_sfc,

  output logic             alloc_open,
  output logic             grants_missed,
  output logic             words_discarded
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH);

  // read-ahead queue, a ring so that a pop moves the head pointer and not the entries
  // the end of each allocation is added up on arrival, away from the verdict loop
  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0]       queue_window;
  grant_t [QUEUE_DEPTH-1:0]     queue;
  logic [QUEUE_DEPTH-1:0][16:0] queue_end;
  logic [SLOT_BITS-1:0]         head_slot;
  logic [SLOT_BITS-1:0]         tail_slot;

  grant_t head;
  logic   head_valid;
  logic   head_window;

  assign head = queue[head_slot];
  assign head_valid = queue_valid[head_slot];
  assign head_window = queue_window[head_slot];

  // verdict on the head grant
  logic       word;
  logic [1:0] at_opening_in;
  logic [1:0] passed_in;
  logic       at_opening;
  logic       passed;
  logic       current;
  logic       stale;
  logic       open;
  logic       retire;
  logic       pop;

  assign word = in_valid & enable;

  // both windows are compared in parallel so that only a mux follows the compare
  always_comb begin
    for (int window = 0; window < 2; window++) begin
      at_opening_in[window] = in_time[window] == head.opening;
      passed_in[window] = head.opening < in_time[window];
    end
  end

  assign at_opening = at_opening_in[head_window];
  assign passed = passed_in[head_window];
  assign current = ~in_relation[head_window][1];
  assign stale = in_relation[head_window] == 2'd2;

  assign open = head_valid & current & at_opening & word;
  assign retire = head_valid & (stale | (current & (passed | (at_opening & ~word))));
  assign pop = open | retire;

  // open allocation
  logic        active;
  logic        alloc_window;
  grant_t      alloc;
  logic [16:0] alloc_end;
  logic [15:0] alloc_time;
  logic        before_end;
  logic        continuing;
  logic        over;

  assign alloc_time = in_time[alloc_window];
  assign before_end = ({1'b0, alloc_time} < alloc_end) & ~in_relation[alloc_window][1];
  assign continuing = active & before_end & word;
  assign over = active & (open | ~before_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      alloc_window <= 1'b0;
      alloc        <= '0;
      alloc_end    <= '0;
    end else if (open) begin
      active       <= 1'b1;
      alloc_window <= head_window;
      alloc        <= head;
      alloc_end    <= queue_end[head_slot];
    end else if (over) begin
      active       <= 1'b0;
    end
  end

  // verdict register, c2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid       <= 1'b0;
      track_data        <= '0;
      track_burst_start <= 1'b0;
      track_alloc       <= 1'b0;
      track_open        <= 1'b0;
      track_end         <= 1'b0;
      track_offset      <= '0;
      grants_missed     <= 1'b0;
    end else begin
      track_valid       <= word;
      track_data        <= in_data;
      track_burst_start <= in_burst_start;
      track_alloc       <= open | continuing;
      track_open        <= open;
      track_end         <= over;
      track_offset      <= open ? 16'd0 : alloc_time - alloc.opening;
      grants_missed     <= retire;
    end
  end

  assign track_size = alloc.size;
  assign track_start_time = alloc.start_time;
  assign track_onu = alloc.onu;
  assign track_dbru = alloc.dbru;
  assign track_ploam = alloc.ploam;
  assign track_sfc = window_sfc[alloc_window];

  assign alloc_open = active;
  assign words_discarded = track_valid & ~track_alloc;

  // grant history reader
  logic       read_window;
  logic       read_last;
  logic [1:0] read_waiting;
  logic [8:0] read_index;
  logic [1:0] read_done;
  logic       read_active;
  logic       read_more;
  logic [2:0] reserved;
  logic [1:0] flight_valid;
  logic [1:0] flight_window;

  // Windows are read in the order they were filled. Every window filled before the one read
  // last has been read, so once that one is done, a window still waiting was filled after it.
  assign read_waiting = window_filled & ~read_done;
  assign read_window = read_last ^ (~read_waiting[read_last] & read_waiting[~read_last]);
  assign read_active = read_waiting[read_window];
  assign read_more = read_index != window_count[read_window];

  always_comb begin
    reserved = 3'(flight_valid[0]) + 3'(flight_valid[1]);
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      reserved = reserved + 3'(queue_valid[slot]);
    end
  end

  assign hist_rd_en = read_active & read_more & (reserved < 3'(QUEUE_DEPTH));
  assign hist_rd_addr = {read_window, read_index[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last     <= 1'b0;
      read_index    <= '0;
      read_done     <= '0;
      flight_valid  <= '0;
      flight_window <= '0;
    end else begin
      read_last     <= read_window;
      flight_valid  <= {flight_valid[0], hist_rd_en};
      flight_window <= {flight_window[0], read_window};
      if (hist_rd_en) begin
        read_index <= read_index + 9'd1;
      end
      if (read_active && !read_more) begin
        read_done[read_window] <= 1'b1;
        read_index             <= '0;
      end
      for (int window = 0; window < 2; window++) begin
        if (window_release[window]) begin
          read_done[window] <= 1'b0;
        end
      end
    end
  end

  // queue refill
  grant_t      arriving;
  logic [16:0] arriving_end;
  logic        arrive;

  assign arriving = hist_rd_data[$bits(grant_t)-1:0];
  assign arriving_end = {1'b0, arriving.opening} + {1'b0, arriving.size};
  assign arrive = flight_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      head_slot   <= '0;
      tail_slot   <= '0;
    end else begin
      if (arrive) begin
        queue_valid[tail_slot] <= 1'b1;
        tail_slot              <= tail_slot + 1'b1;
      end
      if (pop) begin
        queue_valid[head_slot] <= 1'b0;
        head_slot              <= head_slot + 1'b1;
      end
    end
  end

  // queue entries
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic slot_clk;

    ubd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (arrive & (tail_slot == SLOT_BITS'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_window[slot] <= 1'b0;
        queue[slot]        <= '0;
        queue_end[slot]    <= '0;
      end else begin
        queue_window[slot] <= flight_window[1];
        queue[slot]        <= arriving;
        queue_end[slot]    <= arriving_end;
      end
    end
  end

  // window release once nothing of it is left
  always_comb begin
    for (int window = 0; window < 2; window++) begin
      logic left;
      left = active & (alloc_window == 1'(window));
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        left = left | (queue_valid[slot] & (queue_window[slot] == 1'(window)));
      end
      for (int stage = 0; stage < 2; stage++) begin
        left = left | (flight_valid[stage] & (flight_window[stage] == 1'(window)));
      end
      window_release[window] = read_done[window] & ~left;
    end
  end

endmodule
