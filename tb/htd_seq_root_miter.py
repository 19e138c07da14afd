# Sequencer miter for a root table mutant

import os
import re

from pyosys import libyosys as ys

lanes = int(os.environ.get("ROOT_LANES", "4"))
entry = int(os.environ.get("ROOT_ENTRY", "0"))
bit = int(os.environ.get("ROOT_BIT", "1"))
output = os.environ["ROOT_MITER"]

design = ys.Design()


def run(command):
    print(f"miter: {command}")
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


# Read the sequencer with the front end of the mutant draw
run(f"read_slang --top htd_seq -G LANES={lanes} --ignore-assertions "
    "tb/htd_gate_model.sv rtl/htd_clock_gate.sv rtl/htd_seq.sv")
run("hierarchy -top htd_seq")
run("proc")

# Invert one bit of one table register at its output pin. The inverted bit
# feeds the readers and the register's own hold path alike.
run("copy htd_seq htd_seq_mutant")
table = design.module(name("\\htd_seq_mutant")).cell(name(f"$driver$root_table[{entry}]"))
if table is None or table.type.str() != "$dff":
    raise SystemExit(f"miter: no $dff for root_table[{entry}] in htd_seq")
run(f"mutate -mode inv -module htd_seq_mutant -cell $driver$root_table[{entry}] -port Q -portbit {bit}")
moved = table.getPort(name("\\Q")).extract(bit, 1).as_bit().wire
if moved.name.str() == "\\root_table":
    raise SystemExit("miter: the mutation did not move the register's output")
print(f"miter: bit {bit} of root_table[{entry}] now drives {moved.name.str()}, and its inverse the table")

# Compare every output in every cycle
run("miter -equiv -flatten -make_outputs htd_seq htd_seq_mutant miter")
run("hierarchy -top miter")
miter = design.module(name("\\miter"))

serial = 0


def label(text):
    global serial
    serial += 1
    return name(f"\\{text}_{serial}")


def signal(text):
    wire = miter.wire(name(text))
    if wire is None:
        raise SystemExit(f"miter: no wire {text}")
    return ys.SigSpec(wire)


def const(value, width):
    return ys.SigSpec(ys.Const(value, width))


def always(title, check, condition=None):
    enable = const(1, 1) if condition is None else condition
    miter.addAssert(name(f"\\{title}"), check, enable)


# Pair the state elements of the two copies
states = ("$dff", "$aldff", "$adff", "$dffe", "$adffe", "$dlatch", "$adlatch")
pairs = []
for cell in list(miter.cells_.values()):
    cell_name = cell.name.str()
    if cell.type.str() not in states or not cell_name.startswith("$flatten\\gold."):
        continue
    partner = miter.cell(name(cell_name.replace("$flatten\\gold.", "$flatten\\gate.", 1)))
    if partner is None or partner.type != cell.type:
        raise SystemExit(f"miter: no copy of {cell_name} in the mutant")
    pairs.append((cell_name, cell.getPort(name("\\Q")), partner.getPort(name("\\Q"))))
print(f"miter: {len(pairs)} state elements paired")
if len(pairs) < 100:
    raise SystemExit("miter: too few state elements paired")

# Start both copies in the same state, whatever it is, as the first core
# reset asserts. The design's state before that reset is arbitrary, so any
# state that the mutant holds then is one that the design can hold too.
same = ys.SigSpec()
for cell_name, gold, gate in pairs:
    same.append(miter.Eq(label("start_same"), gold, gate))
start = miter.Initstate(name("\\start"))
reset_n = signal("\\in_rst_n")
start_state = miter.And(name("\\start_state"), miter.ReduceAnd(name("\\start_all_same"), same),
                        miter.LogicNot(name("\\start_reset"), reset_n))
miter.addAssume(name("\\start_in_reset"), start_state, start)

# Hold scan mode low, as in functional operation
scan_mode = signal("\\in_scan_mode")
miter.addAssume(name("\\functional"), miter.LogicNot(name("\\scan_off"), scan_mode), const(1, 1))

# Compare the outputs in every cycle from the reset on
trigger = signal("\\trigger")
miter.addAssert(name("\\outputs_equal"), miter.LogicNot(name("\\outputs_same"), trigger), const(1, 1))

# Keep every other state element equal in the two copies
mutated = f"$flatten\\gold.$driver$root_table[{entry}]"
if mutated not in [pair[0] for pair in pairs]:
    raise SystemExit(f"miter: no pair for {mutated}")
for cell_name, gold, gate in pairs:
    register = cell_name.replace("$flatten\\gold.", "", 1)
    if cell_name != mutated:
        always(f"equal:{register}", miter.Eq(label("same"), gold, gate))
        continue
    for index in range(gold.size()):
        if index != bit:
            always(f"equal:{register}[{index}]", miter.Eq(label("same"), gold.extract(index, 1), gate.extract(index, 1)))
    flipped = miter.Xor(name("\\flipped"), gold.extract(bit, 1), gate.extract(bit, 1))

# Relate the flipped bit to the gate openings since the entry was written.
# The gate opens once a column, in the first cycle of the narrowing, and
# every opening for another column loads the entry back inverted. These
# relations are asserted and proved with the outputs, so that the induction
# closes within a few cycles.
with open("rtl/htd_seq.sv") as source:
    phases = re.search(r"typedef enum logic \[4:0\] \{([^}]*)\} phase_t;", source.read())
if phases is None:
    raise SystemExit("miter: no phase_t in rtl/htd_seq.sv")
code = {phase_name.strip(): index for index, phase_name in enumerate(phases.group(1).split(","))}
print(f"miter: {len(code)} phases, NARROW is {code['NARROW']}")
phase = signal("\\gold.phase")
count = signal("\\gold.count")
column = signal("\\gold.column")
narrow_length = signal("\\gold.narrow_length")


def in_phase(*names):
    hits = ys.SigSpec()
    for phase_name in names:
        hits.append(miter.Eq(label("phase_is"), phase, const(code[phase_name], 5)))
    return miter.ReduceOr(label("phase_in"), hits)


narrow = in_phase("NARROW")
first = miter.Eq(label("first"), count, const(0, count.size()))
before = miter.Or(label("before"), in_phase("LOAD", "SWEEP", "CHAIN"), miter.And(label("narrow_first"), narrow, first))
after = miter.Or(label("after"), miter.And(label("narrow_later"), narrow, miter.LogicNot(label("later"), first)),
                 in_phase("SCALE_COLUMN"))
late = in_phase(*[phase_name for phase_name in code if code["INVERSE_DIAGONAL"] <= code[phase_name] <= code["FINISH"]])
odd_column = column.extract(0, 1)
odd_entry = const(entry & 1, 1)
written_before = miter.Gt(label("written"), column, const(entry, 5))
written_after = miter.Ge(label("written"), column, const(entry, 5))

always("parity_before_opening", miter.Eq(label("parity"), flipped, miter.Xnor(label("parity"), odd_column, odd_entry)),
       miter.And(label("open"), before, written_before))
always("parity_after_opening", miter.Eq(label("parity"), flipped, miter.Xor(label("parity"), odd_column, odd_entry)),
       miter.And(label("open"), after, written_after))
always("parity_inverse", miter.Eq(label("parity"), flipped, miter.Not(label("parity"), odd_entry)), late)
always("narrow_count", miter.Lt(label("narrow_count"), count, narrow_length), narrow)

run("check -assert")
run(f"write_rtlil {output}")
