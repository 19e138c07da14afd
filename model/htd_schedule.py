"""Lane schedule of the htd core, cycle by cycle."""

# Each cycle carries at most one lane command, one operand bus selection and one collector
# command, listed with the idle cycles of the RTL sequencer, so that the unstalled count of a
# block follows from the schedule itself.

BANDS = 32
PIXELS = 128
TARGETS = 8


# Pipeline timing, in cycles after the command leaves the sequencer
READ_EDGE = 1        # the bank samples the read address at the end of this cycle
WRITE_EDGE = 7       # the bank writes at the end of this cycle
RESULT_LAND = 8      # an emitted value is in the collector from this cycle
BUS_READ = 1         # the collector reads its sources for the operand bus in this cycle
ROOT_LATENCY = 24    # reciprocal square root, start to result, worst case
PIVOT_TO_ROOT = 33   # pivot command to the first command that carries the root's shift
NORM_TO_SCALE = 27   # last norm square to the first scale command
SCALE_WRITE = 7      # scale command to the bank write


# Lane command encodings (htd_lane)
C_ALL, C_GE, C_GT, C_EQ, C_LANE = range(5)
A_NONE, A_ROW, A_INV, A_DIAG, A_SUM, A_SIGL, A_SIGS, A_WN = range(8)

# Bank regions of one lane, in words of a lane with one bank
REGIONS = dict(covariance=0, inverse=80, sums=160, live=192, staged=224, targets=256)
S_BANK, S_LOC, S_HI, S_ONE = range(4)
S_BUS = 0
P_0, P_14, P_17, P_34 = range(4)
D_ZERO, D_ACC, D_BANK, D_BANK7, D_ACCZ = range(5)
SAT_NONE, SAT_18, SAT_S24, SAT_U26 = range(4)
E_NONE, E_ALL, E_ROWEQ = range(3)
T_NONE, T_BUFROW, T_SUM, T_BUFIDX, T_DIAG, T_PIVOT, T_SCORE = range(7)
L_NONE, L_ROWMATCH, L_SHIFT, L_BANK = range(4)
W_SAME, W_LIVE, W_INVERSE = range(3)


# Narrowing shift sources, resolved by the sequencer
N_CONST, N_E, N_WHITEN, N_COLUMN, N_TABLE = range(5)
WHITEN_SHIFT = 10
COLUMN_SHIFT = 17
INVERSE_SHIFT = 16
FACTOR_SHIFT = 15
SCORE_SHIFT = 18


# Operand bus sources (htd_collect)
B_ZERO, B_PIXX, B_PIXV, B_BUF, B_BUFV, B_NEGL, B_NEGH, B_NEGBUF, B_CONST, B_FACT = range(10)
K_ONE, K_LOADING, K_2P16, K_SHIFT = range(4)


# Collector commands
CO_NONE, CO_RX, CO_SQ, CO_SCALE = range(4)


def slots(lanes):
    return BANDS // lanes


def targets_per_lane(lanes):
    return TARGETS // lanes


def row_of(lanes, lane, slot):
    group, half = divmod(slot, 2)
    return 2 * lanes * group + (2 * lanes - 1 - lane if half else lane)


def owner(lanes, row):
    slot = row // lanes
    for lane in range(lanes):
        if row_of(lanes, lane, slot) == row:
            return lane, slot
    raise ValueError(row)


def top_band(lanes, slot):
    return slot * lanes + lanes - 1


def first_slot(lanes, column):
    """Lowest slot that holds a row at or below the diagonal of this column in some lane."""
    return column // lanes


def op(**fields):
    command = dict(cond=C_ALL, slot=0, index=0, cidx=None, lane=0, amode=A_NONE, read=0,
                   asel=S_BANK, bsel=S_BUS, mul=0, pshift=P_0, sub=0, addend=D_ZERO, accwe=0,
                   nsrc=N_CONST, nshift=0, floor=0, sat=SAT_NONE, write=0, wralt=W_SAME,
                   emit=E_NONE, erow=0, tag=T_NONE, latch=L_NONE)
    command.update(fields)
    if command["cidx"] is None:
        command["cidx"] = command["index"]
    return command


def cycle(command=None, bus=None, collect=None, mark=None):
    return dict(op=command, bus=bus, collect=collect, mark=mark)


def bus(source, index=0, const=K_ONE):
    return dict(source=source, index=index, const=const)


def collect(cop, index=0, first=0, last=0, result=0, target=0):
    return dict(cop=cop, index=index, first=first, last=last, result=result, target=target)


# Scored pixel
def pixel_cycles(lanes, first):
    """Row passes of one pixel and its matched-filter pass."""
    out = []
    covariance_addend = D_ZERO if first else D_BANK
    for slot in reversed(range(slots(lanes))):
        for band in reversed(range(top_band(lanes, slot) + 1)):
            out.append(cycle(op(cond=C_GE, slot=slot, index=band, amode=A_ROW, read=1, asel=S_LOC,
                                mul=1, addend=covariance_addend, write=1, latch=L_ROWMATCH),
                             bus(B_PIXX, band)))
            last = band == 0
            out.append(cycle(op(cond=C_GE, slot=slot, index=band, amode=A_INV, read=1, mul=1,
                                addend=D_ACCZ, accwe=1, nsrc=N_WHITEN if last else N_CONST,
                                sat=SAT_18, emit=E_ALL if last else E_NONE,
                                tag=T_BUFROW if last else T_NONE),
                             bus(B_PIXV, band)))
        out.append(cycle(op(slot=slot, amode=A_SUM, read=1, asel=S_LOC, mul=1,
                            addend=covariance_addend, write=1),
                         bus(B_CONST, const=K_ONE)))
    per_lane = targets_per_lane(lanes)
    for row in reversed(range(BANDS)):
        for target in range(per_lane):
            last = row == 0
            final = last and target == per_lane - 1
            out.append(cycle(op(slot=target, index=row, amode=A_WN, read=1, mul=1,
                                addend=D_ZERO if row == BANDS - 1 else D_ACC, accwe=1,
                                nshift=SCORE_SHIFT if last else 0, sat=SAT_S24,
                                emit=E_ALL if last else E_NONE, tag=T_SCORE if last else T_NONE),
                             bus(B_BUF, row),
                             collect(CO_RX if target == 0 else CO_NONE, row,
                                     first=row == BANDS - 1, last=last, result=final),
                             "take" if row == BANDS - 1 and target == 0 else None))
    return out


# Factor update
def copy_cycles(lanes):
    out = [cycle(mark="start"), cycle(), cycle()]
    for target in range(targets_per_lane(lanes)):
        for band in range(BANDS):
            out.append(cycle(op(slot=target, index=band, amode=A_SIGS, read=1, addend=D_BANK,
                                write=1, wralt=W_LIVE), mark="copy"))
    return out


def finalize_cycles(lanes):
    out = []
    for slot in range(slots(lanes)):
        out.append(cycle(op(slot=slot, amode=A_SUM, read=1, latch=L_BANK, addend=D_BANK,
                            emit=E_ALL, tag=T_SUM)))

    # Largest loaded diagonal, for the exponent
    for slot in range(slots(lanes)):
        out.append(cycle(op(slot=slot, amode=A_DIAG, read=1, asel=S_LOC, bsel=S_LOC, mul=1, sub=1,
                            addend=D_BANK7, accwe=1)))
        for _ in range(2):
            out.append(cycle(op(slot=slot, amode=A_DIAG, asel=S_HI, bsel=S_LOC, mul=1, pshift=P_17,
                                sub=1, addend=D_ACC, accwe=1)))
        out.append(cycle(op(slot=slot, amode=A_DIAG, asel=S_HI, bsel=S_HI, mul=1, pshift=P_34,
                            sub=1, addend=D_ACC, accwe=1)))
        out.append(cycle(op(slot=slot, amode=A_DIAG, asel=S_ONE, mul=1, pshift=P_14, addend=D_ACC,
                            accwe=1, nshift=17, floor=1, sat=SAT_U26, emit=E_ALL, tag=T_DIAG),
                         bus(B_CONST, const=K_LOADING)))
    out.extend(cycle() for _ in range(8))

    # Every entry, normalized under the exponent
    for column in range(BANDS):
        for slot in range(first_slot(lanes, column), slots(lanes)):
            common = dict(cond=C_GE, slot=slot, index=column, amode=A_ROW, mul=1, asel=S_LOC,
                          accwe=1)
            out.append(cycle(op(**common, read=1, addend=D_BANK7), bus(B_NEGL, column)))
            out.append(cycle(op(**common, pshift=P_17, addend=D_ACC), bus(B_NEGH, column)))
            common["asel"] = S_HI
            out.append(cycle(op(**common, pshift=P_17, addend=D_ACC), bus(B_NEGL, column)))
            out.append(cycle(op(**common, pshift=P_34, addend=D_ACC, nsrc=N_E, sat=SAT_18, write=1),
                             bus(B_NEGH, column)))
        out.append(cycle(op(cond=C_EQ, slot=first_slot(lanes, column), index=column, amode=A_ROW,
                            asel=S_ONE, mul=1, pshift=P_14, addend=D_ACC, accwe=1, nsrc=N_E,
                            sat=SAT_18, write=1),
                         bus(B_CONST, const=K_LOADING)))
    return out


def cholesky_cycles(lanes):
    out = []
    for column in range(BANDS):
        window = range(first_slot(lanes, column), slots(lanes))
        pivot_slot = first_slot(lanes, column)
        for slot in window:
            out.append(cycle(op(cond=C_GE, slot=slot, index=column, amode=A_ROW, read=1, mul=1,
                                addend=D_ZERO, accwe=1),
                             bus(B_CONST, const=K_2P16)))
        for k in range(column):
            for slot in window:
                out.append(cycle(op(cond=C_GE, slot=slot, index=k, cidx=column, amode=A_ROW, read=1,
                                    mul=1, sub=1, addend=D_ACC, accwe=1),
                                 bus(B_BUF, k)))

        # Pivot, and the next row of L while the root is formed
        chain = [cycle(op(cond=C_EQ, slot=pivot_slot, index=column, addend=D_ACC, nshift=8,
                          sat=SAT_U26, emit=E_ALL, tag=T_PIVOT))]
        if column < BANDS - 1:
            lane, slot = owner(lanes, column + 1)
            for k in range(column):
                chain.append(cycle(op(cond=C_LANE, lane=lane, slot=slot, index=k, amode=A_ROW,
                                      read=1, addend=D_BANK, sat=SAT_18, emit=E_ALL,
                                      tag=T_BUFIDX)))
        chain.extend(cycle() for _ in range(PIVOT_TO_ROOT - len(chain)))
        out.extend(chain)

        # Narrow the column under the root's shift, then scale it by the mantissa
        narrow = []
        for slot in window:
            narrow.append(cycle(op(cond=C_GT, slot=slot, index=column, amode=A_ROW, addend=D_ACC,
                                   nsrc=N_COLUMN, sat=SAT_18, write=1)))
        narrow.append(cycle(op(cond=C_EQ, slot=pivot_slot, index=column, amode=A_ROW, asel=S_ONE,
                               mul=1, addend=D_ZERO, sat=SAT_18, write=1),
                            bus(B_FACT)))
        narrow.append(cycle(op(cond=C_EQ, slot=pivot_slot, index=column, amode=A_SUM, asel=S_ONE,
                               mul=1, addend=D_ZERO, write=1),
                            bus(B_CONST, const=K_SHIFT), mark="shift"))
        narrow.extend(cycle() for _ in range(PRODUCT_GAP - len(narrow)))
        out.extend(narrow)
        for slot in window:
            out.append(cycle(op(cond=C_GT, slot=slot, index=column, amode=A_ROW, read=1, mul=1,
                                addend=D_ZERO, nshift=FACTOR_SHIFT, sat=SAT_18, write=1,
                                emit=E_ROWEQ, erow=column + 1, tag=T_BUFIDX),
                             bus(B_FACT)))
    return out


PREFETCH_MIN = 7
PRODUCT_GAP = 7


def inversion_cycles(lanes):
    """Rows of the inverse factor in their own formats, from the diagonal towards column 0."""
    out = []
    for slot in range(slots(lanes)):
        out.append(cycle(op(slot=slot, amode=A_DIAG, read=1, mul=1, nshift=2, sat=SAT_18, write=1,
                            wralt=W_INVERSE),
                         bus(B_CONST, const=K_ONE)))
    for slot in range(slots(lanes)):
        out.append(cycle(op(slot=slot, amode=A_SUM, read=1, latch=L_SHIFT)))
    for column in reversed(range(BANDS - 1)):
        fetch = [cycle(op(cond=C_GE, slot=slot, index=column, amode=A_ROW, read=1, addend=D_BANK,
                          sat=SAT_18, emit=E_ALL, tag=T_BUFROW))
                 for slot in reversed(range(slots(lanes)))]
        fetch.extend(cycle() for _ in range(PREFETCH_MIN - len(fetch)))
        out.extend(fetch)
        for k in reversed(range(column + 1, BANDS)):
            for slot in range(first_slot(lanes, k), slots(lanes)):
                out.append(cycle(op(cond=C_GE, slot=slot, index=k, amode=A_INV, read=1, mul=1,
                                    addend=D_ACCZ, accwe=1),
                                 bus(B_BUF, k)))
        active = range(first_slot(lanes, column + 1), slots(lanes))
        products = [cycle(op(cond=C_GT, slot=slot, index=column, amode=A_INV, addend=D_ACC,
                             nsrc=N_TABLE, sat=SAT_18, write=1))
                    for slot in active]
        products.extend(cycle() for _ in range(PRODUCT_GAP - len(products)))
        out.extend(products)
        for slot in active:
            out.append(cycle(op(cond=C_GT, slot=slot, index=column, amode=A_INV, read=1, mul=1,
                                addend=D_ZERO, nshift=INVERSE_SHIFT, sat=SAT_18, write=1),
                             bus(B_NEGBUF, column)))
    return out


def whiten_length(lanes):
    return sum(top_band(lanes, slot) + 1 for slot in range(slots(lanes)))


def target_cycles(lanes):
    """Whiten, measure and scale the eight live targets."""

    # Square every whitened row through the operand bus once the sweep has ended and the row
    # has landed, highest row first
    squares_offset = whiten_length(lanes)
    ended = 0
    for pass_slot in reversed(range(slots(lanes))):
        ended += top_band(lanes, pass_slot) + 1
        highest_row = top_band(lanes, pass_slot)
        squares_offset = max(squares_offset, ended - 1 + RESULT_LAND - BUS_READ
                             - (BANDS - 1 - highest_row))

    out = []
    for target in range(TARGETS):
        lane, slot = target % lanes, target // lanes
        if target == 0:
            out.extend(fetch_cycles(lanes, lane, slot))
        whiten_start = len(out)
        for pass_slot in reversed(range(slots(lanes))):
            for band in reversed(range(top_band(lanes, pass_slot) + 1)):
                last = band == 0
                out.append(cycle(op(cond=C_GE, slot=pass_slot, index=band, amode=A_INV, read=1,
                                    mul=1, addend=D_ACCZ, accwe=1,
                                    nsrc=N_WHITEN if last else N_CONST, sat=SAT_18,
                                    emit=E_ALL if last else E_NONE,
                                    tag=T_BUFROW if last else T_NONE),
                                 bus(B_BUFV, band)))
        squares_start = whiten_start + squares_offset
        for n in range(BANDS):
            while squares_start + n >= len(out):
                out.append(cycle())
            out[squares_start + n]["bus"] = bus(B_BUF, BANDS - 1 - n)
            out[squares_start + n]["collect"] = collect(CO_SQ, BANDS - 1 - n, first=n == 0,
                                                        last=n == BANDS - 1)
        scale_start = squares_start + BANDS - 1 + NORM_TO_SCALE
        while len(out) < scale_start:
            out.append(cycle())

        # Scale this target in the collector while the next one is fetched
        if target < TARGETS - 1:
            following = target + 1
            scaled = fetch_cycles(lanes, following % lanes, following // lanes)
        else:
            scaled = [cycle() for _ in range(BANDS)]
        for n, entry in enumerate(scaled):
            entry["bus"] = bus(B_BUF, BANDS - 1 - n)
            entry["collect"] = collect(CO_SCALE, BANDS - 1 - n, target=target)
        out.extend(scaled)
    out.extend(cycle() for _ in range(SCALE_WRITE + 1))
    return out


def fetch_cycles(lanes, lane, slot):
    return [cycle(op(cond=C_LANE, lane=lane, slot=slot, index=band, amode=A_SIGL, read=1,
                     addend=D_BANK, sat=SAT_18, emit=E_ALL, tag=T_BUFIDX))
            for band in reversed(range(BANDS))]


def factor_cycles(lanes):
    out = []
    for part in (copy_cycles, finalize_cycles, cholesky_cycles, inversion_cycles, target_cycles):
        out.extend(part(lanes))
    return out


def unstalled_block_cycles(lanes=8):
    """Cycles of a block from its first pixel to the end of its factor update, without stalls."""
    if BANDS % lanes or lanes not in (4, 8):
        raise ValueError("LANES must be 4 or 8")
    return PIXELS * len(pixel_cycles(lanes, False)) + len(factor_cycles(lanes))


if __name__ == "__main__":
    for lanes in (8, 4):
        print("LANES=%d  pixel %d  factor %d  block %d" % (
            lanes, len(pixel_cycles(lanes, False)), len(factor_cycles(lanes)),
            unstalled_block_cycles(lanes)))
