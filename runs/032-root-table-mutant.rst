Root table mutant
=================

The sequencer keeps the root shift of each Cholesky column in
``root_table``, 32 entries of 5 bits behind the clock gate ``u_root_gate``.
The gate opens in the first unstalled cycle of each column's narrowing,
and the register loads ``root_shift`` into the entry that ``column``
selects. The inverse factor reads entry ``column`` in its column products,
for columns 30 down to 0, after all 32 columns have been written. Runs 21,
24 and 27 listed a sign-off survivor in this table that no test or
reasoning explained::

    note: survivor 28 (all): rtl/htd_seq.sv:1023: u_seq.root_table[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)

Run 24 planted bit 1 of entry 1 inverted, both where the sequencer reads it
and at the register with its hold path, and ``smoke`` failed on both. This
run finds the mutant, reproduces it, and proves that it changes no output
in functional operation. The RTL, the bench and the sign-off's draw are
unchanged.

Cause
-----

The sign-off reads the RTL with Yosys's SystemVerilog front end, which
splits the table into 32 registers of type ``$dff``, one for each entry
(``$driver$u_seq.root_table[0]`` to ``[31]``). The register of entry 0
drives bits 4 to 0 of the wire ``u_seq.root_table``. The survivor's name
gives the wire bit, so ``u_seq.root_table[1]`` is bit 1 of entry 0, bit 1
of 5 of that register, and not entry 1. The sign-off's mutant netlist of
this run shows it. Mutant 28 inverts bit 1 of the register loaded from
bits 4 to 0, and that inverted bit feeds both the column read and the
register's own next value::

    always @(posedge _05076_)
      _03419_ <= _02295_[4:0];
    assign _05107_ = _03419_[1] ^ _05243_[28];
    assign _00144_[4:0] = _03401_[0] ? _03432_ : { _03419_[4:2], _05107_, _03419_[0] };

The register has no enable. Its next value is ``root_shift`` when
``column`` is 0 and its own output otherwise, so every opening of the gate
for another column loads the inverted bit back. Entry 0 is written when
column 0 is narrowed, and the 31 openings for columns 1 to 31 follow
before the inverse reads it. After an odd count of openings the stored bit
is inverted, and the inversion at the output restores the written value
where column 0's products read it. A core reset in mid-update only ends
that update, and the next one writes entry 0 again before any read.

For any entry the count is 31 minus its index. By the same reasoning,
which was proved here for entry 0 alone, every even entry is equivalent
under this kind of mutant, and so is entry 31, which is never read. Odd
entries 1 to 29 are read inverted, which is why run 24's entry 1 failed
``smoke``. The mutant becomes visible only when
the gate opens outside the narrowing. ``scan_mode`` opens every gate at
every clock edge, so raising it during a factor update changes the
parity.

Reproduction
------------

The whole design of commit 2a69746 (the RTL of this run) was read with
the sign-off's front end and flattened, and the mutation was made with
Yosys's ``mutate -mode inv`` on the register's output pin. The bench was
built on each written netlist outside the repository and ran its twelve
runs:

=======================================  =============================================
netlist                                  bench
=======================================  =============================================
design, no mutation                      12 of 12 pass
bit 1 of entry 0 (survivor 28)           12 of 12 pass, 54,055 block cycles
bit 1 of entry 1 (as in run 24)          ``smoke`` fails at the first block with
                                         statistics
=======================================  =============================================

::

    ERROR [744651 ns] score beat 128 (tests/cases/smoke.out.hex line 129): expected 1002000092000198, seen 10030000de00029e

The sign-off's mutant check was also run once at ``htd`` on the same RTL
(3,853 s, 1.2 GB). It gave the result of runs 21 and 27, 28 of 30 and 19
of 20 control mutants caught with 3 proved equivalent, and the same three
survivors (25, 28 and 105). No bench run failed with mutant 28, and the
sign-off's own proof of it did not decide.

Proof
-----

No bench case can kill this mutant, because no input sequence in
functional operation changes an output. ``make seq-root-proof`` proves
this instead. ``tb/htd_seq_root_miter.py`` reads ``htd_seq`` with the
clock gate model of the other sequencer proof, makes a copy, and inverts
the same pin with ``mutate``. Yosys's ``miter`` then compares every output
of the two in every cycle. The proof states these assumptions:

- Both copies start in the same state, with any values, as the core reset
  asserts for the first time. The design's state before its first reset
  is arbitrary, so it can hold whatever the mutant holds then, and the
  bench judges nothing before that reset.
- ``scan_mode`` is low, as in functional operation and in every bench
  run.
- Every other input of the sequencer is free in every cycle, including
  the core reset, the stall and ``root_shift``. The mutant lies inside the
  sequencer, and the rest of the block sees the sequencer only through
  its outputs, so equal outputs give equal ports of the block.

Along with the outputs, the miter asserts that every other state element
is equal in the two copies, that the flipped bit follows the parity of
the gate openings since the entry was written (before and after the
current column's opening, and 31 openings in the inverse), and that the
narrowing's count stays below its length. These are proved, not assumed,
and they let induction close after 6 steps. Both lane counts pass::

    proof: miter: bit 1 of root_table[0] now drives $auto$mutate.cc:662:mutate_inv$5341, and its inverse the table
    proof: miter: 108 state elements paired
    SBY 11:50:28 [../build/proof/htd_seq_root_four] DONE (PASS, rc=0)
    SBY 11:51:03 [../build/proof/htd_seq_root_eight] DONE (PASS, rc=0)

The target fails when a task fails, times out after 30 minutes or ends
undecided. On entry 1, the mutant that the bench catches, it fails at
both lane counts. The base case passes, and the induction step ends in a
column product for column 1 whose narrowing shift differs by 2::

    SBY 11:52:11 [../build/proof/htd_seq_root_four] summary:   failed assertion miter.\equal:$driver$cmd_nshift at
    SBY 11:52:11 [../build/proof/htd_seq_root_four] summary:   failed assertion miter.outputs_equal at
    SBY 11:52:11 [../build/proof/htd_seq_root_four] DONE (UNKNOWN, rc=4)

In a copy of the script without the assumption on ``scan_mode``, the
induction step fails at four lanes on the parity of entry 0, with
``scan_mode`` raised in the Cholesky's chain phase of column 10.

An earlier, uncommitted form of this proof bound a hand-written model of
the mutated entry into the sequencer and proved that it agreed with the
table at the column products for entry 0. Its target then also required
a bounded search on entry 1 to fail. The choice of entry 0 was right, but
the model stood in for the mutated netlist, and a failure on a bad input
is a check to see once, not part of the condition under which the proof
passes. The miter replaces it, and the failure on entry 1 is the one
shown above.

Commands
--------

::

    make seq-root-proof PROOF_CPUS=14
    make seq-root-proof PROOF_CPUS=14 ROOT_PROOF_ENTRY=1
    make bench BENCH_RTL=<mutated netlist> BENCH_DIR=<folder> BENCH_CPUS=14 BENCH_JOBS=1
    signoff run signoff/htd.toml --only mutants -j 1 --out build/signoff/htd_mutants

What was not checked
--------------------

- The sign-off still counts mutant 28 as a survivor. Its proof takes any
  inputs, including ``scan_mode``, under which the mutant is not
  equivalent.
- The sign-off's mutants were not run again at ``htd8``. The proof covers
  eight lanes, but it was not confirmed that ``htd8``'s survivor is the
  same register bit.
- In scan mode the mutant changes the table. The scan bench shifts the
  chains of the netlist and does not run a factor update, so no test
  covers this.
- The proof covers the sequencer alone. That equal outputs of the
  sequencer give equal ports of the block was argued from the RTL, not
  proved.
