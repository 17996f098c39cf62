# cut points of revision B's verdict and read-back change, for eco/revb_cuts.py and eco/revb_cones.py
prefix = "revb"

[modules]
u_tracker = "ubd_tracker.sv"
u_regs = "ubd_regs.sv"

# Revision A's side. The first list names the signals that the change reads
# unchanged, then those that it rewrites.
[before]
u_tracker = ["head", "head_valid", "head_window", "word", "at_opening", "passed", "current", "stale", "alloc_time",
             "open", "retire", "pop", "before_end", "continuing", "over"]
u_regs = ["read_data"]

# Revision B's side. Two kept nets that synthesis finds equal cannot both be
# cut: the low bits of head_time and alloc_time are the same when both
# windows share them, so alloc_time is left to head_time.
[after]
u_tracker = ["head", "head_valid", "head_window", "word", "at_opening", "passed", "current", "stale",
             "open", "retire", "pop", "before_end", "continuing", "over", "head_time", "load", "pop_a"]
u_regs = ["read_data_a", "read_tolerance"]

# The tolerance is read by the tracker's verdict, a path of one cycle
# that holds the loop, and by the register read-back, which has the cycle
# to spare, so its registers are placed among the tracker's.
[register_places]
"u_regs.late_tolerance" = "u_tracker"

# revision A's cut point that each new one replaces, with the bit offset of a bus
[counterparts]
load = { name = "open" }
head_time = { name = "head" }
read_tolerance = { name = "read_data", offset = 4 }

# Text edits of revision B's copy, each made exactly once unless every = true.

# the allocation registers' load enable gets a name of its own
[[after_edit]]
file = "ubd_tracker.sv"
old = "end else if (open | skip) begin"
new = "end else if (load) begin"

[[after_edit]]
file = "ubd_tracker.sv"
old = """
  logic        pop;
"""
new = """
  logic        pop;
  logic        load;
  logic        pop_a;

  assign load = open | skip;
"""

# A grant at or past its opening pops in revision A. Retiring it is stated
# from that pop, which the database has, so that the comparators behind
# at_opening and passed are not built a second time.
[[after_edit]]
file = "ubd_tracker.sv"
old = """
  assign retire = head_valid & (stale | (current & (beyond | (at_edge & ~open))));
"""
new = """
  assign pop_a = head_valid & (stale | (current & (passed | at_opening)));
  assign retire = (pop_a & ~in_reach) | (head_valid & stale & in_reach)
                | (head_valid & current & at_edge & ~open);
"""

# the read-back of CTRL.late_tolerance is added to revision A's read data
[[after_edit]]
file = "ubd_regs.sv"
old = """
      read_data[5:4] = late_tolerance;
"""
new = ""

[[after_edit]]
file = "ubd_regs.sv"
old = "read_data"
new = "read_data_a"
every = true

[[after_edit]]
file = "ubd_regs.sv"
old = """
  logic [31:0] read_data_a;
"""
new = """
  logic [31:0] read_data_a;
  logic [1:0]  read_tolerance;
  logic [31:0] read_data;

  assign read_tolerance = read_data_a[5:4] | (hit_ctrl ? late_tolerance : 2'd0);
  assign read_data = {read_data_a[31:6], read_tolerance, read_data_a[3:0]};
"""

[[after_edit]]
file = "ubd_regs.sv"
old = "bus_rdata <= read_data_a;"
new = "bus_rdata <= read_data;"
