import argparse
import gzip
import sys
from pathlib import Path

TRUNCATED = 1 << 15
PORT_BITS = 0x1FF


class Trace:
    def __init__(self, path):
        self.path = path
        self.fields = {}
        self.changes = {"c": [], "p": []}
        self.ready = []
        self.cycles = None
        with gzip.open(path, "rt") as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "ports":
                    domain = "c" if words[1] == "clk" else "p"
                    self.fields[domain] = [(n, int(w)) for n, w in (f.split(":") for f in words[2:])]
                elif words[0] in ("c", "p"):
                    self.changes[words[0]].append((int(words[1]), int(words[2], 16)))
                elif words[0] == "r":
                    self.ready.append((int(words[1]), int(words[2])))
                elif words[0] == "end":
                    self.cycles = {"c": int(words[1]), "p": int(words[2])}
        if self.cycles is None:
            sys.exit(f"beats: {path}: the trace has no end line")
        if not self.ready:
            sys.exit(f"beats: {path}: the trace has no m_axis_tready lines, so it is older than this script")

    def mask(self, domain, ports):
        keep = 0
        shift = sum(width for _, width in self.fields[domain])
        for name, width in self.fields[domain]:
            shift -= width
            if name in ports:
                keep |= ((1 << width) - 1) << shift
        return keep

    def split(self, domain, value):
        fields = {}
        shift = sum(width for _, width in self.fields[domain])
        for name, width in self.fields[domain]:
            shift -= width
            fields[name] = (value >> shift) & ((1 << width) - 1)
        return fields

    def values(self, domain, keep, until):
        # the value in every cycle from 1 to until, masked
        changes = self.changes[domain]
        index = 0
        value = None
        for cycle in range(1, until + 1):
            while index < len(changes) and changes[index][0] <= cycle:
                value = changes[index][1] & keep
                index += 1
            yield value

    def beats(self):
        # a beat is a clk cycle with m_axis_tvalid and m_axis_tready high
        result = []
        events = sorted([(cycle, 0, value) for cycle, value in self.changes["c"]] +
                        [(cycle, 1, value) for cycle, value in self.ready])
        events.append((self.cycles["c"] + 1, 2, None))
        value = ready = None
        for (cycle, kind, data), (following, _, _) in zip(events, events[1:]):
            if kind == 0:
                value = self.split("c", data)
            elif kind == 1:
                ready = data
            if value is None or not ready or not value["m_axis_tvalid"]:
                continue
            key = (value["m_axis_tdata"], value["m_axis_tkeep"], value["m_axis_tlast"], value["m_axis_tuser"])
            for held in range(cycle, following):
                result.append((held, key))
        return result


def first_difference(a, b, domain, ignored):
    keep = a.mask(domain, {name for name, _ in a.fields[domain]} - ignored)
    end = max(a.cycles[domain], b.cycles[domain])
    for cycle, (value_a, value_b) in enumerate(zip(a.values(domain, keep, end), b.values(domain, keep, end)), 1):
        if value_a != value_b:
            return cycle, value_a, value_b
    return None


def other_ports_equal(a, b, ignored):
    # grant_ready, scan_out and the APB outputs in every cycle of both runs
    stream = {"m_axis_tvalid", "m_axis_tdata", "m_axis_tkeep", "m_axis_tlast", "m_axis_tuser"}
    if a.cycles != b.cycles:
        return False
    for domain in ("c", "p"):
        keep = a.mask(domain, {name for name, _ in a.fields[domain]} - ignored - stream)
        if any(x != y for x, y in zip(a.values(domain, keep, a.cycles[domain]),
                                      b.values(domain, keep, b.cycles[domain]))):
            return False
    return True


def prefix_equal(new, old, ignored):
    # the new run repeats the old one in every cycle of the old one
    for domain in ("c", "p"):
        keep = new.mask(domain, {name for name, _ in new.fields[domain]} - ignored)
        until = old.cycles[domain]
        if new.cycles[domain] < until:
            return False
        if any(x != y for x, y in zip(new.values(domain, keep, until), old.values(domain, keep, until))):
            return False
    return True


def packets(beats):
    # packet number of each beat, and for each packet whether its last beat is truncated
    numbers, truncated = [], []
    number = 0
    for _, (_, _, last, user) in beats:
        numbers.append(number)
        if last:
            truncated.append(bool(user & TRUNCATED))
            number += 1
    if len(truncated) < number + 1:
        truncated.append(False)
    return numbers, truncated


def main(argv):
    parser = argparse.ArgumentParser(description="compare the beats of two traces of one run, where the second "
                                     "build may send some beats in other cycles")
    parser.add_argument("fixed", help="trace of the fixed build")
    parser.add_argument("old", help="trace of the old build")
    parser.add_argument("--name", default="", help="name of the run in the result line")
    parser.add_argument("--ignore", default="", help="ports left out, separated by spaces")
    parser.add_argument("--before-fixed", help="trace of the fixed build on the run's old segments alone")
    parser.add_argument("--before-old", help="trace of the old build on the run's old segments alone")
    parser.add_argument("--reuse-ports", default="", help="Port-IDs of the tag-reuse case, separated by spaces")
    parser.add_argument("--data-ports", default="", help="Port-IDs of frames whose payload the old build may "
                        "decrypt with a held block, and send in another cycle, separated by spaces")
    parser.add_argument("--moves", help="file for one line a moved beat")
    args = parser.parse_args(argv)

    ignored = set(args.ignore.split())
    reuse = {int(port, 0) & PORT_BITS for port in args.reuse_ports.split()}
    data_ports = {int(port, 0) & PORT_BITS for port in args.data_ports.split()}
    fixed, old = Trace(args.fixed), Trace(args.old)
    name = args.name or Path(args.fixed).name.split(".trace")[0]
    problems = []

    # old segments
    old_end = None
    if args.before_fixed and args.before_old:
        before_fixed, before_old = Trace(args.before_fixed), Trace(args.before_old)
        old_end = before_fixed.cycles["c"]
        if before_old.cycles != before_fixed.cycles or first_difference(before_fixed, before_old, "c", ignored) \
                or first_difference(before_fixed, before_old, "p", ignored):
            problems.append("the two builds differ on the old segments alone")
        if not prefix_equal(fixed, before_fixed, ignored) or not prefix_equal(old, before_old, ignored):
            problems.append("the run does not repeat its old segments")
        print(f"beats {name}: old segments end after clk cycle {old_end}, both builds repeat them in every cycle"
              if not problems else f"beats {name}: {'; '.join(problems)}")

    found = first_difference(fixed, old, "c", ignored)
    if found:
        cycle, value_fixed, value_old = found
        fields_fixed = fixed.split("c", value_fixed) if value_fixed is not None else {}
        fields_old = old.split("c", value_old) if value_old is not None else {}
        ports = [port for port in fields_fixed if fields_fixed[port] != fields_old.get(port)] or ["end of run"]
        where = ""
        if old_end is not None:
            where = ", after the old segments" if cycle > old_end else ", INSIDE THE OLD SEGMENTS"
            if cycle <= old_end:
                problems.append("first difference inside the old segments")
        print(f"beats {name}: first difference in clk cycle {cycle}{where}: {', '.join(ports)}")
    else:
        print(f"beats {name}: no difference in the clk domain")

    beats_fixed, beats_old = fixed.beats(), old.beats()
    numbers, truncated = packets(beats_fixed)

    # a payload beat of a listed frame may differ in m_axis_tdata alone, where the old build took the wrong block
    wrong = abs(len(beats_fixed) - len(beats_old))
    decrypted = []
    for index, ((cycle, key), (_, other)) in enumerate(zip(beats_fixed, beats_old)):
        if key == other:
            continue
        payload = index > 0 and numbers[index - 1] == numbers[index]
        if key[1:] == other[1:] and key[3] & PORT_BITS in data_ports and payload:
            decrypted.append(f"{cycle} packet {numbers[index]} port {key[3] & PORT_BITS:03x} "
                             f"tdata {key[0]:016x} old {other[0]:016x}")
        else:
            wrong += 1
    if wrong:
        problems.append("beats differ")

    moved, explained = [], 0
    touched = set()
    shifts = []
    lines = []
    for index, ((cycle_fixed, key), (cycle_old, _)) in enumerate(zip(beats_fixed, beats_old)):
        if cycle_fixed == cycle_old:
            continue
        packet = numbers[index]
        port = key[3] & PORT_BITS
        after_cut = packet > 0 and truncated[packet - 1]
        reason = ("after a cut" if after_cut else "tag reuse" if port in reuse else
                  "held block" if port in data_ports else "UNEXPLAINED")
        if cycle_fixed > cycle_old:
            reason = "LATER"
        elif reason != "UNEXPLAINED":
            explained += 1
        moved.append(index)
        touched.add(packet)
        shifts.append(cycle_old - cycle_fixed)
        lines.append(f"{cycle_fixed} {cycle_old} packet {packet} port {port:03x} tuser {key[3]:04x} "
                     f"last {key[2]} {reason}")
    if args.moves:
        Path(args.moves).write_text("".join(line + "\n" for line in lines + ["data " + d for d in decrypted]))
    unexplained = len(moved) - explained
    if unexplained:
        problems.append("moved beats unexplained")

    others = other_ports_equal(fixed, old, ignored)
    if not others:
        problems.append("other ports differ")
    shift = f" by {min(shifts)} to {max(shifts)} cycles" if shifts else ""
    print(f"beats {name}: runs end after {fixed.cycles['c']}/{old.cycles['c']} clk cycles, "
          f"other ports {'equal' if others else 'DIFFER'}, {len(beats_fixed)}/{len(beats_old)} beats, "
          f"{wrong} differ in data, tkeep, tlast, tuser or order, {len(decrypted)} in data alone "
          f"where the old build took another block, {len(moved)} moved in {len(touched)} packets"
          f"{shift}, {explained} explained, {unexplained} not")
    print(f"beats {name}: {'FAIL: ' + '; '.join(problems) if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
