# Shinyanga-SIC reference model

import math
import os
import re
from dataclasses import dataclass, field

import numpy as np

TILES = 16
STREAMS = 16
PORTS = 16
SUBBANDS = 16
SLOTS = 32
SNAPSHOT_PERIOD = 32
SNAPSHOT_BEATS = 32

WORD_MIN = -(1 << 19)
WORD_MAX = (1 << 19) - 1
ENTRY_MIN = -(1 << 15)
ENTRY_MAX = (1 << 15) - 1
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1

DIAGONAL_FLOOR = 16
UNIT_GAIN = 1 << 14
GUARD_BITS = 4
DROPPED_SHIFT = 19 + GUARD_BITS
LEADING_STEPS = 3

MICRO_ROTATIONS_DEFAULT = 10
MICRO_ROTATIONS_RANGE = range(10, 15)
EXPONENT_RANGE = range(4, 9)
SHIFT_RANGE = range(0, 6)

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "sic_pkg.sv")


# Scalar helpers, one per rule of the Arithmetic section

def rnd_in(s):
    return (s + (1 if s >= 0 else 0)) >> 1


def sat20(v):
    return min(max(v, WORD_MIN), WORD_MAX)


def sat16(v):
    return min(max(v, ENTRY_MIN), ENTRY_MAX)


def sh(v, s):
    """Shifted term: right shift rounded by the bit below the cut, left shift for s < 0."""
    if s <= 0:
        return v << -s
    return (v + (1 << (s - 1))) >> s


def enter(v):
    """Q6.14 section input to the section's inner format."""
    return v << GUARD_BITS


def enter_entry(e):
    """Stored Q6.10 entry to the section's inner format."""
    return e << (4 + GUARD_BITS)


def round_off(w, fraction):
    """Drop `fraction` low bits, rounding half away from zero."""
    return (w + (1 << (fraction - 1)) - (w < 0)) >> fraction


def leave(w):
    """Inner value to Q6.14 at a section boundary, before saturation."""
    return round_off(w, GUARD_BITS)


def leave_entry(w):
    """Inner value to Q6.10 for the state, before saturation."""
    return round_off(w, GUARD_BITS + 4)


def C(v):
    return sh(v, 1) + sh(v, 3) - sh(v, 6) - sh(v, 9) - sh(v, 13) - sh(v, 14)


def scale_shifts(k):
    """Shifts of the forgetting scale S_k that survive the dropped-term rule."""
    return [shift for shift in (k + 1, 2 * k + 3, 3 * k + 4) if shift < DROPPED_SHIFT]


def S_k(v, k):
    out = v
    for shift in scale_shifts(k):
        out = out - sh(v, shift)
    return out


def receive_input(s, shift):
    """Receive sample to Q6.14 for gain shift G."""
    if shift == 0:
        return rnd_in(s)
    return s << (shift - 1)


def residual_output(g, a, shift):
    """Residual of one rail, and whether it saturated."""
    product = g * a
    half = (1 << (12 + shift)) - (0 if product >= 0 else 1)
    value = (product + half) >> (13 + shift)
    clamped = sat16(value)
    return clamped, clamped != value


# Array helpers

def _sat_array(v, low, high):
    clamped = np.minimum(np.maximum(v, low), high)
    return clamped, clamped != v


def _boundary(w):
    """Section boundary: inner value to Q6.14, rounded and saturated, with the saturation flags."""
    return _sat_array(leave(w), WORD_MIN, WORD_MAX)


def _entry_boundary(w):
    """Inner value to a stored Q6.10 entry, rounded and saturated, with the saturation flags."""
    return _sat_array(leave_entry(w), ENTRY_MIN, ENTRY_MAX)


def _vector_circular(x, y, n):
    bits = []
    for m in range(n):
        if y < 0:
            x, y = x - sh(y, m), y + sh(x, m)
            bits.append(1)
        else:
            x, y = x + sh(y, m), y - sh(x, m)
            bits.append(0)
    return x, y, bits


def _vector_linear(x, y, n):
    bits = []
    for m in range(-LEADING_STEPS, n):
        if y < 0:
            y = y + sh(x, m)
            bits.append(1)
        else:
            y = y - sh(x, m)
            bits.append(0)
    return y, bits


def _rotate_circular(x, y, bits):
    for m, b in enumerate(bits):
        dx = sh(y, m)
        dy = sh(x, m)
        if b:
            x = x - dx
            y = y + dy
        else:
            x = x + dx
            y = y - dy
    return x, y


def _rotate_linear(x, y, bits):
    for m, b in zip(range(-LEADING_STEPS, len(bits) - LEADING_STEPS), bits):
        if b:
            y = y + sh(x, m)
        else:
            y = y - sh(x, m)
    return y


def _quadrant_move(i, q, inverse=False):
    """Quadrant pre-rotation (or its inverse) on a pair (I, Q)."""
    real, imag = i
    if q == 1:
        return (-imag, real) if inverse else (imag, -real)
    if q == 2:
        return (imag, -real) if inverse else (-imag, real)
    return real, imag


# Tile

@dataclass
class TileResult:
    """Outputs of one tile for one snapshot.

    beats: chain output in order x_{i+1}..x_15, d_0..d_15, g_{i+1}, each (I, Q) Q6.14.
    saturated_beats: the flag sent with each output beat.
    state: the 32 slots after the snapshot, each (I, Q) Q6.10 (unchanged in freeze).
    saturated: any saturation in this tile for this snapshot.
    quadrant, sigma, tau: recorded direction information of the vectoring rotator (tau has
    MICRO_ROTATIONS bits for an update and LEADING_STEPS more for a freeze, from m = -3).
    """
    beats: list
    saturated_beats: list
    state: list
    saturated: bool
    quadrant: int = 0
    sigma: list = field(default_factory=list)
    tau: list = field(default_factory=list)


def _tile_core(tile_id, update, k, n, row, diagonal, beat_i, beat_q, g):
    """One tile on numpy arrays.

    row: int64 array (32, 2) of Q6.10 entries, written in place for an update.
    diagonal: (I, Q) of x_i. beat_i, beat_q: int64 arrays of x_{i+1}..x_15, d_0..d_15.
    Returns (out_i, out_q, g_out, beat_flags, g_flag, quadrant, sigma, tau).
    """
    count = beat_i.shape[0]
    tile_flag = False

    # Phase section, diagonal
    real = C(enter(diagonal[0]))
    imag = C(enter(diagonal[1]))
    if real >= 0:
        q = 0
    elif imag >= 0:
        q = 1
    else:
        q = 2
    real, imag = _quadrant_move((real, imag), q)
    real, imag, sigma = _vector_circular(real, imag, n)
    rounded = leave(real)
    mag = sat20(rounded)
    tile_flag |= mag != rounded

    # Magnitude section
    diagonal_entry = int(row[tile_id, 0])
    if update:
        a = C(S_k(enter_entry(diagonal_entry), k))
        b = C(enter(mag))
        a, b, tau = _vector_circular(a, b, n)
        rounded = leave_entry(a)
        new_diagonal = sat16(rounded)
        tile_flag |= new_diagonal != rounded
        new_diagonal = max(new_diagonal, DIAGONAL_FLOOR)
    else:
        a = enter_entry(diagonal_entry)
        b, tau = _vector_linear(a, enter(mag), n)
        tile_flag |= not any(tau) and b >= 0

    # Phase section, rotation unit
    real, imag = C(enter(np.stack((beat_i, beat_q))))
    real, imag = _quadrant_move((real, imag), q)
    real, imag = _rotate_circular(real, imag, sigma)
    u_i, flag_i = _boundary(real)
    u_q, flag_q = _boundary(imag)
    beat_flags = flag_i | flag_q

    # Givens section, real and imaginary pairs and the g beat in one array
    slots = row[tile_id + 1:, :]
    if update:
        first = np.append(C(S_k(enter_entry(slots.T.ravel()), k)), 0)
        second = C(enter(np.concatenate((u_i, u_q, [g]))))
        first, second = _rotate_circular(first, second, tau)
        entries, entry_flags = _entry_boundary(first[:-1])
        beat_flags = beat_flags | entry_flags[:count] | entry_flags[count:]
    else:
        first = np.append(enter_entry(slots.T.ravel()), 0)
        second = enter(np.concatenate((u_i, u_q, [g])))
        second = _rotate_linear(first, second, tau)
    second, second_flags = _boundary(second)
    beat_flags = beat_flags | second_flags[:count] | second_flags[count:2 * count]
    g_out = int(second[-1])
    tile_flag |= bool(second_flags[-1])

    # Back-rotation
    real, imag = C(enter(second[:2 * count].reshape(2, count)))
    real, imag = _quadrant_move((real, imag), q, inverse=True)
    real, imag = _rotate_circular(real, imag, [1 - b for b in sigma])
    out_i, flag_i = _boundary(real)
    out_q, flag_q = _boundary(imag)
    beat_flags = beat_flags | flag_i | flag_q
    tile_flag |= bool(beat_flags.any())

    # State write
    if update:
        row[tile_id, 0] = new_diagonal
        row[tile_id, 1] = 0
        row[tile_id + 1:, 0] = entries[:count]
        row[tile_id + 1:, 1] = entries[count:]

    return out_i, out_q, g_out, beat_flags, tile_flag, q, sigma, tau


def tile_step(tile_id, update, exponent, state, beats, saturated_beats=None,
              micro_rotations=MICRO_ROTATIONS_DEFAULT):
    """Run one tile for one snapshot, as the tile sees it on its chain pins.

    state: 32 slots, each (I, Q) Q6.10; slot s holds global column s.
    beats: chain input, each (I, Q) Q6.14, in order x_i..x_15, d_0..d_15 and,
    for tile_id >= 1, g_i last (its Q is ignored). Tile 0 uses g_0 = 2^14.
    saturated_beats: optional input flag of each beat. An output beat's flag is
    its input flag ORed with its own saturations; the g beat's flag is the g
    input flag ORed with every saturation of the tile in this snapshot.
    """
    _check_parameters(exponent, 0, micro_rotations)
    expected = 32 if tile_id == 0 else 33 - tile_id
    if len(beats) != expected:
        raise ValueError(f"tile {tile_id} takes {expected} beats, got {len(beats)}")
    if saturated_beats is None:
        saturated_beats = [False] * expected

    row = np.zeros((SLOTS, 2), dtype=np.int64)
    for slot, (real, imag) in enumerate(state):
        row[slot] = (real, imag)

    diagonal = (int(beats[0][0]), int(beats[0][1]))
    rotated = beats[1:] if tile_id == 0 else beats[1:-1]
    g = UNIT_GAIN if tile_id == 0 else int(beats[-1][0])
    g_in_flag = False if tile_id == 0 else bool(saturated_beats[-1])
    beat_i = np.array([b[0] for b in rotated], dtype=np.int64)
    beat_q = np.array([b[1] for b in rotated], dtype=np.int64)

    out_i, out_q, g_out, flags, tile_flag, q, sigma, tau = _tile_core(
        tile_id, update, exponent, micro_rotations, row, diagonal, beat_i, beat_q, g)

    out_beats = [(int(a), int(b)) for a, b in zip(out_i, out_q)] + [(g_out, 0)]
    in_flags = list(saturated_beats[1:1 + len(rotated)])
    out_flags = [bool(f) or bool(i) for f, i in zip(flags, in_flags)] + [g_in_flag or tile_flag]
    return TileResult(
        beats=out_beats,
        saturated_beats=out_flags,
        state=[(int(a), int(b)) for a, b in row],
        saturated=tile_flag,
        quadrant=q,
        sigma=sigma,
        tau=tau,
    )


def cleared_state(tile_id):
    """Row state of a tile after a cleared load."""
    state = [(0, 0)] * SLOTS
    state[tile_id] = (DIAGONAL_FLOOR, 0)
    return state


def _check_parameters(exponent, shift, micro_rotations):
    if exponent not in EXPONENT_RANGE:
        raise ValueError(f"exponent {exponent} outside 4..8")
    if shift not in SHIFT_RANGE:
        raise ValueError(f"gain shift {shift} outside 0..5")
    if micro_rotations not in MICRO_ROTATIONS_RANGE:
        raise ValueError(f"micro-rotation count {micro_rotations} outside 10..14")


# Whole array with the top's subband handling

class Canceller:
    """Bit-exact model of the array and the top's value path.

    process() takes one snapshot as 16 reference and 16 receive samples, each
    an (I, Q) pair of int16, and returns the 16 residuals as (I, Q) int16 pairs
    and the snapshot's saturation flag. After each call, cosine_product holds
    g_16 (Q6.14) and chain_output tile 15's d outputs a_p (Q6.14 pairs).
    """

    def __init__(self, micro_rotations=MICRO_ROTATIONS_DEFAULT):
        _check_parameters(4, 0, micro_rotations)
        self.micro_rotations = micro_rotations
        self.cosine_product = None
        self.chain_output = None
        self.states = np.zeros((SUBBANDS, TILES, SLOTS, 2), dtype=np.int64)
        self.main_reset()

    def main_reset(self):
        """Main-domain reset: every subband is marked for clear and none is loaded."""
        self.clear_mark = [True] * SUBBANDS
        self.loaded = None

    def clear(self, mask):
        """Clear request: mark the subbands of a 16-bit mask, effective at their next load."""
        for subband in range(SUBBANDS):
            if (mask >> subband) & 1:
                self.clear_mark[subband] = True

    def _load(self, subband):
        if subband == self.loaded and not self.clear_mark[subband]:
            return
        if self.clear_mark[subband]:
            self.states[subband] = 0
            for tile_id in range(TILES):
                self.states[subband, tile_id, tile_id, 0] = DIAGONAL_FLOOR
            self.clear_mark[subband] = False
        self.loaded = subband

    def state(self, subband):
        """Row states of a subband as stored now: [tile][slot] -> (I, Q)."""
        return [[(int(a), int(b)) for a, b in tile] for tile in self.states[subband]]

    def process(self, subband, update, exponent, shift, x, d):
        _check_parameters(exponent, shift, self.micro_rotations)
        if len(x) != STREAMS or len(d) != PORTS:
            raise ValueError("a snapshot has 16 reference and 16 receive samples")
        for real, imag in list(x) + list(d):
            if not (SAMPLE_MIN <= real <= SAMPLE_MAX and SAMPLE_MIN <= imag <= SAMPLE_MAX):
                raise ValueError("sample outside int16")
        self._load(subband)
        rows = self.states[subband]
        n = self.micro_rotations

        # Convert the inputs
        beat_i = np.array([rnd_in(int(s[0])) for s in x] + [receive_input(int(s[0]), shift) for s in d],
                          dtype=np.int64)
        beat_q = np.array([rnd_in(int(s[1])) for s in x] + [receive_input(int(s[1]), shift) for s in d],
                          dtype=np.int64)
        g = UNIT_GAIN
        saturated = False

        # Run the tiles
        for tile_id in range(TILES):
            diagonal = (int(beat_i[0]), int(beat_q[0]))
            beat_i, beat_q, g, _, tile_flag, _, _, _ = _tile_core(
                tile_id, update, exponent, n, rows[tile_id], diagonal, beat_i[1:], beat_q[1:], g)
            saturated |= tile_flag

        self.cosine_product = g
        self.chain_output = list(zip(beat_i.tolist(), beat_q.tolist()))

        # Form the residuals
        residuals = []
        for a_i, a_q in zip(beat_i.tolist(), beat_q.tolist()):
            real, flag_i = residual_output(g, a_i, shift)
            imag, flag_q = residual_output(g, a_q, shift)
            saturated |= flag_i or flag_q
            residuals.append((real, imag))
        return residuals, saturated


# Direction-bit timing rule of the rotation unit

def package_constants(path=PACKAGE_PATH, micro_rotations=None):
    """Integer localparams of sic_pkg, evaluated for a micro-rotation count."""
    constants = {}
    with open(path) as handle:
        text = handle.read()
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if name == "MICRO_ROTATIONS" and micro_rotations is not None:
            constants[name] = micro_rotations
            continue
        try:
            constants[name] = int(eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(constants)))
        except (NameError, SyntaxError, TypeError):
            pass
    return constants


@dataclass
class DirectionBitRule:
    micro_rotations: int
    phase_depth: int
    givens_depth: int
    depth_source: str
    first_entry: int
    last_entry: int
    snapshot_period: int
    bits_must_travel: bool
    first_entry_latch_margin: int


def direction_bit_rule(micro_rotations, path=PACKAGE_PATH):
    """Cycles from a diagonal's arrival to the back-rotation's use of its phase bits.

    Beat j of a snapshot (j = 1..31 after the diagonal) enters the
    back-rotation at j + PHASE_DEPTH + GIVENS_DEPTH. The vectoring rotator's
    phase section has the back-rotation's stage layout and records the next
    snapshot's bits SNAPSHOT_PERIOD cycles after the current ones, so reading
    them in place is correct only for beats that enter before that cycle. The
    depths come from sic_pkg when it defines them, else each section is taken
    as 2 input stages plus one stage per micro-rotation.
    """
    constants = package_constants(path, micro_rotations) if os.path.exists(path) else {}
    if "PHASE_DEPTH" in constants and "GIVENS_DEPTH" in constants:
        phase_depth = constants["PHASE_DEPTH"]
        givens_depth = constants["GIVENS_DEPTH"]
        source = "sic_pkg"
    else:
        phase_depth = 2 + micro_rotations
        givens_depth = 2 + micro_rotations
        source = "2 input stages + micro-rotations"
    first_entry = 1 + phase_depth + givens_depth
    last_entry = (SNAPSHOT_BEATS - 1) + phase_depth + givens_depth
    return DirectionBitRule(
        micro_rotations=micro_rotations,
        phase_depth=phase_depth,
        givens_depth=givens_depth,
        depth_source=source,
        first_entry=first_entry,
        last_entry=last_entry,
        snapshot_period=SNAPSHOT_PERIOD,
        bits_must_travel=last_entry >= SNAPSHOT_PERIOD,
        first_entry_latch_margin=SNAPSHOT_PERIOD - first_entry,
    )


# Derived levels

def saturation_level(exponent, shift):
    """Receive magnitude (full scale 1.0) at which a projected receive term reaches 32."""
    return 2.0 ** (5 - exponent / 2 - shift)


def smallest_learned_leakage(exponent, shift):
    """Receive magnitude below which one update step moves a stored term by less than half an LSB."""
    return 2.0 ** (exponent / 2 - 11 - shift)


def to_dbfs(level):
    return 20 * math.log10(level)
