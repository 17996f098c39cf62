# cut points of the cut-frame fix in the keystream scheduler and the XOR stage, for eco/revb_cuts.py and eco/revb_cones.py
prefix = "kstrim"

# Copies and new registers may read nets that the rewired pins change, each
# once proved to carry what they need (the pop of either side and the
# counters' adders). A register's scan input keeps its chain when the
# register's output is a cut point.
late_reuse = true
scan_kept = true

# New registers join clock leaves of these units only up to the level's own
# limit (UBD_PATCH_NEAR_LIMIT), which scripts/check_clock_leaves.py holds them to.
near_units = ["u_tracker.", "u_regs."]

[modules]
u_ks_sched = "ubd_ks_sched.sv"
u_xor = "ubd_xor.sv"

# Registers that synthesis names after a net that reads them: the XOR stage's
# used flag after the port ks_held, whose next state the fix changes so that it
# cannot be matched by its function, and the counters after their base nets.
[renamed]
before = { "u_ks_sched.ks_count_base" = "u_ks_sched.ks_count", "u_ks_sched.outstanding_base" = "u_ks_sched.outstanding" }
after = { "u_xor.ks_held" = "u_xor.used" }

# The counters' next states read the first seven unchanged. The stale flags,
# the self pop and the flag that keeps the cut alive are rewritten (a head
# that the XOR stage holds is never stale), the head's stale flag is apart
# from the self pop in the fixed RTL, and the trim count is new. cut_tag_now
# is left out because it is the register tail_tag itself, and head_stale on
# the old side because it is the self pop there. ks_count_base and
# outstanding_base are the counters' registers as their adders read them.
[before]
u_ks_sched = ["read_tag", "cut", "cut_from_now", "ks_push", "push_drop", "issue", "aborted", "kept_stale",
              "self_pop", "stale_left", "ks_count_base", "outstanding_base"]
u_xor = ["waiting", "spent"]

# The fixed side also names the old stale flags and the old head flag, which
# the database has (kept_stale_a, head_stale_a), and what keeps the cut alive
# besides the fifo's entries (stale_rest), so that the patch gates them
# instead of building the tag compares again. The counters' registers less
# the trim count are the new base nets, the write pointer's old next state is
# ks_write_a, and the barred head's test reads the database's request_accept,
# shared, read_tag and the pop of either side (popped). The XOR stage's old
# waiting flag is waiting_a.
[after]
u_ks_sched = ["read_tag", "cut", "cut_from_now", "ks_push", "push_drop", "issue", "aborted", "kept_stale",
              "self_pop", "stale_left", "head_stale", "trim_count", "kept_stale_a", "head_stale_a", "stale_rest",
              "request_accept", "shared", "ks_count_base", "outstanding_base", "ks_write_a", "popped"]
u_xor = ["waiting", "spent", "waiting_a"]

# the old self pop served the head's valid flag too
[counterparts]
head_stale = { name = "self_pop" }

# The trim count is stated as a tree of adders rather than the chain of the
# RTL's loop, which was twenty levels deep on the first trials.
[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
  logic [KS_BITS:0] trim_count;
"""
new = """
  logic [KS_BITS:0] trim_count;
  logic [1:0]       trim_pairs [4];
  logic [2:0]       trim_quads [2];
"""

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
    trim_count = '0;
    for (int j = 0; j < KS_DEPTH; j++)
      trim_count = trim_count + (KS_BITS + 1)'(kept_stale[j]);
"""
new = """
    for (int j = 0; j < 4; j++)
      trim_pairs[j] = 2'(kept_stale[2 * j]) + 2'(kept_stale[2 * j + 1]);
    for (int j = 0; j < 2; j++)
      trim_quads[j] = 3'(trim_pairs[2 * j]) + 3'(trim_pairs[2 * j + 1]);
    trim_count = (KS_BITS + 1)'(trim_quads[0]) + (KS_BITS + 1)'(trim_quads[1]);
"""

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
  logic [KS_DEPTH-1:0] kept_stale;
"""
new = """
  logic [KS_DEPTH-1:0] kept_stale;
  logic [KS_DEPTH-1:0] kept_stale_a;
  logic               head_stale_a;
  logic               stale_rest;
"""

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
  assign head_stale = stale(read_tag, (ks_count != '0) & ~ks_held, cut, cut_valid, cut_tag_now, cut_from_now,
                            cut_tag, cut_from);
"""
new = """
  assign head_stale_a = stale(read_tag, ks_count != '0, cut, cut_valid, cut_tag_now, cut_from_now, cut_tag, cut_from);
  assign head_stale = head_stale_a & ~ks_held;
"""

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
    assign kept_stale[j] = stale_kept(ks_tag[j], cut_valid & ((KS_BITS + 1)'(position) < ks_count)
                                                 & ~(ks_held & (position == '0)), cut_tag, cut_from);
"""
new = """
    assign kept_stale_a[j] = stale_kept(ks_tag[j], cut_valid & ((KS_BITS + 1)'(position) < ks_count), cut_tag, cut_from);
    assign kept_stale[j] = kept_stale_a[j] & ~(ks_held & (position == '0));
"""

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
  assign stale_left = (|kept_stale)
                    | stale_kept(staged_tag, cut_valid & finished_q.valid, cut_tag, cut_from)
                    | stale_kept(finishing_tag, cut_valid & finished.valid, cut_tag, cut_from);
"""
new = """
  assign stale_rest = stale_kept(staged_tag, cut_valid & finished_q.valid, cut_tag, cut_from)
                    | stale_kept(finishing_tag, cut_valid & finished.valid, cut_tag, cut_from);
  assign stale_left = (|kept_stale) | stale_rest;
"""

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
  logic [KS_BITS:0] trim;
"""
new = """
  logic [KS_BITS:0] trim;
  logic [KS_BITS:0] ks_count_base;
  logic [KS_BITS:0] outstanding_base;
  logic [KS_BITS-1:0] ks_write_a;

  assign ks_count_base = ks_count - trim;
  assign outstanding_base = outstanding - trim;
  assign ks_write_a = ks_write + KS_BITS'(ks_push);
"""

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
      ks_count <= ks_count + (KS_BITS + 1)'(ks_push) - (KS_BITS + 1)'(ks_pop | self_pop) - trim;
      outstanding <= outstanding + (KS_BITS + 1)'(issue) - (KS_BITS + 1)'(ks_pop | self_pop)
                   - (KS_BITS + 1)'(push_drop) - (KS_BITS + 1)'(aborted) - trim;
      ks_write <= ks_write + KS_BITS'(ks_push) - KS_BITS'(trim);
"""
new = """
      ks_count <= ks_count_base + (KS_BITS + 1)'(ks_push) - (KS_BITS + 1)'(ks_pop | self_pop);
      outstanding <= outstanding_base + (KS_BITS + 1)'(issue) - (KS_BITS + 1)'(ks_pop | self_pop)
                   - (KS_BITS + 1)'(push_drop) - (KS_BITS + 1)'(aborted);
      ks_write <= ks_write_a - KS_BITS'(trim);
"""

[[after_edit]]
file = "ubd_xor.sv"
old = """
  logic        waiting;
"""
new = """
  logic        waiting;
  logic        waiting_a;
"""

[[after_edit]]
file = "ubd_xor.sv"
old = """
  assign waiting = ~ks_barred & ((passed == 2'd0) | ((passed != 2'd3) & headers_only & (last_word == 2'd0)));
"""
new = """
  assign waiting_a = (passed == 2'd0) | ((passed != 2'd3) & headers_only & (last_word == 2'd0));
  assign waiting = ~ks_barred & waiting_a;
"""

# the pop of either side, which the counters, the read pointer and the barred flag read
[[after_edit]]
file = "ubd_ks_sched.sv"
old = "ks_pop | self_pop"
new = "popped"
every = true

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
  assign self_pop = stale_kept(read_tag, (ks_count != '0) & ~ks_held & cut, cut_tag_now, cut_from_now);
"""
new = """
  assign self_pop = stale_kept(read_tag, (ks_count != '0) & ~ks_held & cut, cut_tag_now, cut_from_now);
  assign popped = ks_pop | self_pop;
"""

[[after_edit]]
file = "ubd_ks_sched.sv"
old = """
  logic               self_pop;
"""
new = """
  logic               self_pop;
  logic               popped;
"""

# The counters read their registers through a net of their own on both sides,
# so that the fixed side takes the trim count from the register ahead of the
# database's adder. Taken from the sum after the adder, it lengthened the path
# from the self pop by 0.9 ns and missed setup by 0.1 ns.
[[before_edit]]
file = "ubd_ks_sched.sv"
old = """
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_write <= '0;
"""
new = """
  logic [KS_BITS:0] ks_count_base;
  logic [KS_BITS:0] outstanding_base;

  assign ks_count_base = ks_count;
  assign outstanding_base = outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_write <= '0;
"""

[[before_edit]]
file = "ubd_ks_sched.sv"
old = "ks_count <= ks_count +"
new = "ks_count <= ks_count_base +"

[[before_edit]]
file = "ubd_ks_sched.sv"
old = "outstanding <= outstanding +"
new = "outstanding <= outstanding_base +"
