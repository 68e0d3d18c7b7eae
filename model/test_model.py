# Reference model tests

import math
import os
import re
import sys
import time
import traceback
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sic_model as sic

FULL_SCALE = 32768
SETTLE_SNAPSHOTS = 800
MEASURE_SNAPSHOTS = 200
FREEZE_SNAPSHOTS = 100
LEVELS = {-9: 0.35, -29: 0.035}
CONVERGED_CANCELLERS = {}
SPEC_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "specification.rst")


# Stimulus helpers

def to_samples(values):
    out = []
    for value in values:
        real = int(np.clip(round(value.real * FULL_SCALE), sic.SAMPLE_MIN, sic.SAMPLE_MAX))
        imag = int(np.clip(round(value.imag * FULL_SCALE), sic.SAMPLE_MIN, sic.SAMPLE_MAX))
        out.append((real, imag))
    return out


def to_complex(samples):
    return np.array([real + 1j * imag for real, imag in samples])


def leakage_matrix(seed=1):
    rng = np.random.default_rng(seed)
    return (rng.normal(size=(16, 16)) + 1j * rng.normal(size=(16, 16))) / math.sqrt(2 * 16)


def random_streams(rng, rms):
    return (rng.normal(size=16) + 1j * rng.normal(size=16)) * (rms / math.sqrt(2))


def power_db(signal_power, residual_power):
    return 10 * math.log10(signal_power / max(residual_power, 1e-30))


def train(canceller, exponent, shift, leakage, rms, snapshots, seed, stream_hook=None, subband=0, watch=None):
    """Run update snapshots; return the cancellation over the last MEASURE_SNAPSHOTS and the flag.

    watch(index, before, after), if given, sees the subband's state around every snapshot.
    """
    rng = np.random.default_rng(seed)
    receive_power = 0.0
    residual_power = 0.0
    saturated = False
    for index in range(snapshots):
        x = random_streams(rng, rms)
        if stream_hook:
            x = stream_hook(rng, x)
        x_samples = to_samples(x)
        d_samples = to_samples(leakage @ (to_complex(x_samples) / FULL_SCALE))
        before = canceller.states[subband].copy() if watch else None
        residuals, flag = canceller.process(subband, 1, exponent, shift, x_samples, d_samples)
        if watch:
            watch(index, before, canceller.states[subband])
        saturated |= flag
        if index >= snapshots - MEASURE_SNAPSHOTS:
            receive_power += np.sum(np.abs(to_complex(d_samples)) ** 2)
            residual_power += np.sum(np.abs(to_complex(residuals)) ** 2)
    return power_db(receive_power, residual_power), saturated


def freeze_cancellation(canceller, exponent, shift, leakage, rms, snapshots, seed, subband=0):
    rng = np.random.default_rng(seed)
    receive_power = 0.0
    residual_power = 0.0
    for _ in range(snapshots):
        x_samples = to_samples(random_streams(rng, rms))
        d_samples = to_samples(leakage @ (to_complex(x_samples) / FULL_SCALE))
        residuals, _ = canceller.process(subband, 0, exponent, shift, x_samples, d_samples)
        receive_power += np.sum(np.abs(to_complex(d_samples)) ** 2)
        residual_power += np.sum(np.abs(to_complex(residuals)) ** 2)
    return power_db(receive_power, residual_power)


def section_table(heading, first_header):
    """Rows of the table in the specification's section `heading` whose first column is `first_header`."""
    with open(SPEC_PATH) as handle:
        text = handle.read()
    match = re.search(r"\n" + re.escape(heading) + r"\n([~-])\1+\n", text)
    assert match, f"the specification has no section {heading}"
    end = text.find("\n---", match.end())
    lines = text[match.end():end].splitlines()
    rules = [index for index, line in enumerate(lines) if line.startswith("===")]
    for first, second, third in zip(rules, rules[1:], rules[2:]):
        header = lines[first + 1].split()
        if second == first + 2 and header and header[0] == first_header:
            return [line.split() for line in lines[second + 1:third] if line.strip()]
    raise AssertionError(f"no table in the section {heading} with first column {first_header}")


def cancellation_figures():
    """Specified update and freeze cancellation in dB by (level, k)."""
    return {(int(row[0]), int(row[1])): (float(row[2]), float(row[3])) for row in section_table("Precision", "level")}


def forward_substitution(canceller, subband, shift, x_samples, d_samples):
    """Floating-point d - W x with the stored weights, in residual LSB."""
    rows = canceller.states[subband].astype(float) / 1024
    chain = np.concatenate((
        [complex(sic.rnd_in(a), sic.rnd_in(b)) for a, b in x_samples],
        [complex(sic.receive_input(a, shift), sic.receive_input(b, shift)) for a, b in d_samples],
    )) / 16384
    for i in range(sic.TILES):
        quotient = chain[i] / rows[i, i, 0]
        entries = rows[i, i + 1:, 0] + 1j * rows[i, i + 1:, 1]
        chain[i + 1:] -= quotient * entries
    return chain[16:] * FULL_SCALE / 2 ** shift


def converged(exponent, level=-9):
    """A canceller trained on the standard leakage, shared by several tests."""
    if (exponent, level) not in CONVERGED_CANCELLERS:
        canceller = sic.Canceller()
        seed = 10 + exponent if level == -9 else 20 + exponent
        cancellation, saturated = train(canceller, exponent, 0, leakage_matrix(), LEVELS[level],
                                        SETTLE_SNAPSHOTS, seed=seed)
        CONVERGED_CANCELLERS[(exponent, level)] = (canceller, cancellation, saturated)
    return CONVERGED_CANCELLERS[(exponent, level)]


# Helpers of the Arithmetic section

def test_helpers():
    assert [sic.rnd_in(s) for s in (3, 2, 1, 0, -1, -2, -3)] == [2, 1, 1, 0, -1, -1, -2]
    assert [sic.leave(w) for w in (8, 7, 24, -7, -8, -9, -24)] == [1, 0, 2, 0, -1, -1, -2]
    assert [sic.leave_entry(w) for w in (128, 127, -127, -128, -129)] == [1, 0, 0, -1, -1]
    assert sic.sat20(sic.leave((1 << 23) + 100)) == sic.WORD_MAX
    assert sic.sat16(sic.leave_entry(-(1 << 24))) == sic.ENTRY_MIN
    assert sic.enter(3) == 3 << sic.GUARD_BITS and sic.enter_entry(-5) == -5 << (4 + sic.GUARD_BITS)
    assert sic.sat20(1 << 20) == sic.WORD_MAX and sic.sat20(-(1 << 20)) == sic.WORD_MIN
    assert [sic.sh(v, 2) for v in (5, 6, -5, -6, -7)] == [1, 2, -1, -1, -2]
    assert sic.sh(-3, 0) == -3 and sic.sh(-3, -3) == -24

    # Show that the rounding bit is the bit below the cut, so it can enter the adder as a carry
    words = np.arange(-(1 << 16), 1 << 16, dtype=np.int64)
    for shift in range(1, 15):
        assert np.array_equal(sic.sh(words, shift), (words >> shift) + ((words >> (shift - 1)) & 1))

    value = 1 << 22
    assert abs(sic.C(value) / value - 0.6072388) < 1e-6
    assert sic.C(-1) == 0 and sic.C(sic.enter(-1)) == -10, "rounded terms keep C symmetric at small values"
    assert sic.receive_input(-32768, 5) == -(1 << 19)
    assert sic.residual_output(1 << 14, 3, 0) == (6, False)
    assert sic.residual_output(1 << 14, -3, 1) == (-3, False)
    assert sic.residual_output(1 << 14, 1 << 19, 0) == (sic.SAMPLE_MAX, True)

    constants = sic.package_constants()
    for name, value in (("GUARD_BITS", sic.GUARD_BITS), ("DIAGONAL_FLOOR", sic.DIAGONAL_FLOOR),
                        ("MICRO_ROTATIONS", sic.MICRO_ROTATIONS_DEFAULT), ("LEADING_STEPS", sic.LEADING_STEPS)):
        assert constants.get(name) == value, f"{name}: sic_pkg {constants.get(name)}, model {value}"
    print(f"  helpers match the worked values, GUARD_BITS {sic.GUARD_BITS} and"
          f" MICRO_ROTATIONS {sic.MICRO_ROTATIONS_DEFAULT} match sic_pkg")


# Finding R4: forgetting scale

def test_forgetting_scale():
    for k in range(4, 9):
        epsilon = Fraction(1, 2 ** k)
        series = 1 - epsilon / 2 - epsilon ** 2 / 8 - epsilon ** 3 / 16
        error = abs(float(series) - math.sqrt(1 - 2.0 ** -k))
        assert series == 1 - Fraction(1, 2 ** (k + 1)) - Fraction(1, 2 ** (2 * k + 3)) - Fraction(1, 2 ** (3 * k + 4))
        assert error < 2.0 ** -20, f"k={k}: series error {error:.3g}"
        print(f"  k={k}: series error {error:.3g} (bound {2.0 ** -20:.3g}), kept shifts {sic.scale_shifts(k)}")

    two_term = 1 - 2.0 ** -5 - 2.0 ** -11
    print(f"  two-term scale at k=4 is off by {abs(two_term - math.sqrt(15 / 16)):.3g}")
    assert abs(two_term - math.sqrt(15 / 16)) > 2.0 ** -16

    expected = {4: [5, 11, 16], 5: [6, 13, 19], 6: [7, 15, 22], 7: [8, 17], 8: [9, 19]}
    entries = np.arange(sic.ENTRY_MIN, sic.ENTRY_MAX + 1, dtype=np.int64)
    words = sic.enter_entry(entries)
    for k in range(4, 9):
        assert sic.scale_shifts(k) == expected[k], f"k={k}: kept shifts {sic.scale_shifts(k)}"
        scaled = sic.S_k(words, k)
        error = np.abs(scaled - words * math.sqrt(1 - 2.0 ** -k))
        excess = error - np.abs(words) * 2.0 ** -20
        assert excess.max() < 2, f"k={k}: S_k off by {excess.max():.2f} inner LSB beyond 2^-20 |v|"
        assert sic.S_k(int(words[12345]), k) == int(scaled[12345])
    print("  over every stored entry, S_k is within 2^-20 |v| + 2 inner LSB of v sqrt(lambda)")


# Tile entry point against the array

def test_tile_chain_matches_canceller():
    rng = np.random.default_rng(3)
    leakage = leakage_matrix()
    canceller = sic.Canceller()
    train(canceller, 6, 2, leakage, 0.3, 40, seed=4)
    states = canceller.state(0)
    for update in (1, 0):
        x_samples = to_samples(random_streams(rng, 0.3))
        d_samples = to_samples(leakage @ (to_complex(x_samples) / FULL_SCALE))
        beats = [(sic.rnd_in(a), sic.rnd_in(b)) for a, b in x_samples]
        beats += [(sic.receive_input(a, 2), sic.receive_input(b, 2)) for a, b in d_samples]
        flags = [False] * len(beats)
        new_states = []
        for tile_id in range(sic.TILES):
            result = sic.tile_step(tile_id, update, 6, states[tile_id], beats, flags)
            new_states.append(result.state)
            if update == 0:
                assert result.state == states[tile_id], "freeze wrote the state"
            beats = result.beats
            flags = result.saturated_beats
        g = beats[-1][0]
        expected = [(sic.residual_output(g, a, 2)[0], sic.residual_output(g, b, 2)[0]) for a, b in beats[:-1]]
        residuals, _ = canceller.process(0, update, 6, 2, x_samples, d_samples)
        assert residuals == expected, "tile chain and canceller differ"
        assert canceller.state(0) == new_states
        states = new_states
    print("  16 tile_step calls give the canceller's residuals and states, update and freeze")


# Clear, load and reset rules

def test_clear_rules():
    rng = np.random.default_rng(7)
    canceller = sic.Canceller()
    snapshot = lambda: (to_samples(random_streams(rng, 0.3)), to_samples(random_streams(rng, 0.3)))

    def is_cleared(subband):
        return all(canceller.state(subband)[t] == sic.cleared_state(t) for t in range(16))

    x, d = snapshot()
    canceller.process(0, 0, 6, 0, x, d)
    assert is_cleared(0), "first load after reset is not a cleared state"
    canceller.process(0, 1, 6, 0, x, d)
    trained = canceller.state(0)
    assert not is_cleared(0)

    canceller.clear(1)
    canceller.process(0, 0, 6, 0, x, d)
    assert is_cleared(0), "a clear of the loaded subband did not act at its next snapshot"
    canceller.process(0, 1, 6, 0, x, d)
    trained = canceller.state(0)
    canceller.process(0, 0, 6, 0, x, d)
    assert canceller.state(0) == trained, "a clear mark acted twice"

    canceller.process(1, 1, 6, 0, x, d)
    canceller.clear(1)
    canceller.process(1, 0, 6, 0, x, d)
    canceller.process(0, 0, 6, 0, x, d)
    assert is_cleared(0), "a clear of a subband that is not loaded did not act at its next load"

    canceller.process(0, 1, 6, 0, x, d)
    trained = canceller.state(0)
    canceller.process(1, 1, 6, 0, x, d)
    canceller.process(0, 0, 6, 0, x, d)
    assert canceller.state(0) == trained, "A, B, A lost the state of A"

    canceller.main_reset()
    canceller.process(0, 0, 6, 0, x, d)
    assert is_cleared(0), "main reset did not mark the loaded subband"
    print("  clear acts at the next snapshot of its subband, A, B, A keeps A, main reset clears every subband")


# Finding R1: direction bits

def test_direction_bit_rule():
    print("  n  phase givens  first entry  last entry  latch margin  source")
    for n in range(10, 15):
        rule = sic.direction_bit_rule(n)
        print(f"  {n:2d}  {rule.phase_depth:5d} {rule.givens_depth:6d}  {rule.first_entry:11d}"
              f"  {rule.last_entry:10d}  {rule.first_entry_latch_margin:12d}  {rule.depth_source}")
        assert rule.last_entry > sic.SNAPSHOT_PERIOD
        assert rule.bits_must_travel
        assert rule.phase_depth < sic.SNAPSHOT_PERIOD and rule.givens_depth < sic.SNAPSHOT_PERIOD
    assert sic.direction_bit_rule(14).first_entry > sic.SNAPSHOT_PERIOD


def test_direction_bits_travel_with_snapshot():
    rng = np.random.default_rng(8)
    state = [(0, 0)] + [(int(a), int(b)) for a, b in rng.integers(-4000, 4000, size=(31, 2))]
    state[0] = (3000, 0)
    beats = [(3000, 200)] + [(int(a), int(b)) for a, b in rng.integers(-6000, 6000, size=(31, 2))]
    rotated = [(-200, 3000)] + beats[1:]
    first = sic.tile_step(0, 0, 6, state, beats)
    second = sic.tile_step(0, 0, 6, state, rotated)
    assert first.quadrant == 0 and second.quadrant == 1
    assert max(abs(a - c) + abs(b - e) for (a, b), (c, e) in zip(first.beats, second.beats)) > 1000
    print("  diagonals 90 degrees apart give different outputs, so each snapshot needs its own bits")


# Freeze quotient range

def test_freeze_quotient_range():
    n = sic.MICRO_ROTATIONS_DEFAULT
    state = sic.cleared_state(0)
    state[0] = (1024, 0)
    state[16] = (512, 0)
    for quotient, limited in ((0.3, False), (1.5, False), (3.0, False), (7.9, False), (15.9, False),
                              (16.5, True), (30.0, True)):
        beats = [(int(quotient * (1 << 14)), 0)] + [(0, 0)] * 31
        result = sic.tile_step(0, 0, 6, state, beats)
        # Allow the quotient's resolution on r and the phase angle's resolution on t r
        clipped = min(quotient, 16.0)
        expected = -clipped * (1 << 13)
        error = abs(complex(result.beats[15][0] - expected, result.beats[15][1]))
        bound = (1 + clipped) * (1 << 13) * 2.0 ** -(n - 1) + 8
        print(f"  t = {quotient:4.1f}: d_0 out {result.beats[15][0] / (1 << 14):+.4f}"
              f"{result.beats[15][1] / (1 << 14):+.4f}j, off by {error:.0f} LSB (bound {bound:.0f}),"
              f" flag {result.saturated}")
        assert result.saturated == limited, f"t = {quotient}: flag {result.saturated}"
        assert len(result.tau) == n + sic.LEADING_STEPS
        assert error <= bound, f"t = {quotient}: off by {error:.0f} LSB"
    assert result.state == state, "freeze wrote the state"


# Cancellation at the specified levels

def test_convergence():
    figures = cancellation_figures()
    for exponent in (4, 8):
        canceller, cancellation, saturated = converged(exponent)
        required = figures[(-9, exponent)][0]
        print(f"  k={exponent}: update residual {cancellation:.1f} dB below the receive power"
              f" (specified {required:.1f} dB)")
        assert not saturated
        assert cancellation > required - 0.5, f"k={exponent}: only {cancellation:.1f} dB"


def test_convergence_level_dependence():
    figures = cancellation_figures()
    for exponent in (4, 8):
        _, cancellation, saturated = converged(exponent, -29)
        required = figures[(-29, exponent)][0]
        print(f"  k={exponent}: at -29 dBFS the update residual is {cancellation:.1f} dB below"
              f" (specified {required:.1f} dB)")
        assert not saturated
        assert cancellation > required - 0.5, f"k={exponent}: only {cancellation:.1f} dB at -29 dBFS"


# Freeze

def test_freeze_uses_stored_weights():
    rng = np.random.default_rng(30)
    leakage = leakage_matrix()
    n = sic.MICRO_ROTATIONS_DEFAULT
    for exponent in (4, 8):
        canceller, _, _ = converged(exponent)
        before = canceller.state(0)
        worst = 0.0
        worst_bound = 0.0
        for _ in range(50):
            x_samples = to_samples(random_streams(rng, 0.35))
            d_samples = to_samples(leakage @ (to_complex(x_samples) / FULL_SCALE))
            expected = forward_substitution(canceller, 0, 0, x_samples, d_samples)
            residuals, _ = canceller.process(0, 0, exponent, 0, x_samples, d_samples)
            error = np.abs(to_complex(residuals) - expected)

            # Bound each port by the quotient resolution times its stored terms plus 16 LSB per tile
            terms = np.abs(canceller.states[0, :, 16:, 0] + 1j * canceller.states[0, :, 16:, 1]) / 1024
            bound = terms.sum(axis=0) * 2.0 ** -(n - 1) * FULL_SCALE + 16 * 16
            worst = max(worst, float(error.max()))
            worst_bound = max(worst_bound, float(bound.max()))
            assert np.all(error <= bound), f"k={exponent}: freeze off by {error.max():.0f} LSB"
        assert canceller.state(0) == before, "freeze wrote the state"
        print(f"  k={exponent}: freeze within {worst:.0f} LSB of d - W x with the stored weights"
              f" (bound {worst_bound:.0f})")


def test_freeze_against_true_leakage():
    figures = cancellation_figures()
    leakage = leakage_matrix()
    for level in (-9, -29):
        for exponent in (4, 8):
            canceller, _, _ = converged(exponent, level)
            cancellation = freeze_cancellation(canceller, exponent, 0, leakage, LEVELS[level],
                                               FREEZE_SNAPSHOTS, seed=31 + exponent)
            required = figures[(level, exponent)][1]
            print(f"  {level} dBFS, k={exponent}: a priori residual {cancellation:.1f} dB below d = L x"
                  f" (specified {required:.1f} dB)")
            assert cancellation > required - 0.5, f"{level} dBFS, k={exponent}: only {cancellation:.1f} dB"


def test_freeze_cleared_subband():
    figures = {int(row[0]): (float(row[1]), float(row[2])) for row in section_table("Precision", "G")}
    for shift in range(6):
        rng = np.random.default_rng(33)
        canceller = sic.Canceller()
        errors = []
        for _ in range(50):
            x_samples = to_samples(random_streams(rng, 0.35))
            d_samples = to_samples(random_streams(rng, 0.1))
            residuals, _ = canceller.process(5, 0, 8, shift, x_samples, d_samples)
            errors.append(to_complex(residuals) - to_complex(d_samples))
        errors = np.concatenate(errors)
        worst = max(np.abs(errors.real).max(), np.abs(errors.imag).max())
        floor = sic.to_dbfs(math.sqrt(np.mean(np.abs(errors) ** 2)) / FULL_SCALE)
        print(f"  G={shift}: a cleared subband in freeze returns d within {worst:.0f} LSB,"
              f" error {floor:.1f} dBFS (specified {figures[shift][0]:.0f} LSB, {figures[shift][1]:.1f} dBFS)")
        assert worst <= figures[shift][0], f"G={shift}: cleared freeze off by {worst:.0f} LSB"
        assert floor <= figures[shift][1] + 0.5, f"G={shift}: pass-through error {floor:.1f} dBFS"


# Weight bias

def test_weight_bias():
    figures = {int(row[0]): float(row[1]) for row in section_table("Precision", "k")}
    for exponent, snapshots in ((4, 20000), (8, 40000)):
        # Draw multiples of 4 so that x/2 and both Q6.14 conversions are exact
        rng = np.random.default_rng(90)
        references = 4 * np.clip(np.round(rng.normal(size=snapshots) * 0.35 * FULL_SCALE / 4), -8192, 8191)
        state = sic.cleared_state(0)
        total = 0.0
        count = 0
        for index, reference in enumerate(references.astype(int).tolist()):
            receive = reference // 2
            beats = [(sic.rnd_in(reference), 0)] + [(0, 0)] * 15 + [(sic.rnd_in(receive), 0)] * 16
            state = sic.tile_step(0, 1, exponent, state, beats).state
            if index >= 2000:
                total += state[16][0] / state[0][0]
                count += 1
            if index % 10000 == 9999:
                print(f"  k={exponent}: {index + 1} snapshots")
        bias = (total / count / 0.5 - 1) * 1e6
        print(f"  k={exponent}: stored weight of d = x/2 is 0.5 {bias:+.0f} ppm (specified within"
              f" {figures[exponent]:.0f} ppm)")
        assert abs(bias) <= figures[exponent], f"k={exponent}: weight bias {bias:.0f} ppm"


# Silent and weak streams

def silent_stream(rng, x):
    x[5] = 0
    return x


def weak_stream(rng, x):
    x[5] = complex(rng.integers(-10, 11), rng.integers(-10, 11)) / FULL_SCALE
    return x


def stream_case(hook):
    """Update and freeze cancellation, flag, r55 and cosine product for one x5 case."""
    leakage = leakage_matrix()
    canceller = sic.Canceller()
    update, saturated = train(canceller, 8, 0, leakage, 0.35, 500, seed=40, stream_hook=hook)
    cosine = canceller.cosine_product / sic.UNIT_GAIN
    rng = np.random.default_rng(41)
    receive_power = 0.0
    residual_power = 0.0
    for _ in range(50):
        x = random_streams(rng, 0.35)
        if hook:
            x = hook(rng, x)
        x_samples = to_samples(x)
        d_samples = to_samples(leakage @ (to_complex(x_samples) / FULL_SCALE))
        residuals, flag = canceller.process(0, 0, 8, 0, x_samples, d_samples)
        saturated |= flag
        receive_power += np.sum(np.abs(to_complex(d_samples)) ** 2)
        residual_power += np.sum(np.abs(to_complex(residuals)) ** 2)
    freeze = power_db(receive_power, residual_power)
    return update, freeze, saturated, canceller.state(0)[5][5][0], cosine


def test_silent_and_weak_streams():
    reference = stream_case(None)
    print(f"  all streams: update {reference[0]:.1f} dB, freeze {reference[1]:.1f} dB, g16 {reference[4]:.3f}")
    for name, hook in (("silent", silent_stream), ("weak", weak_stream)):
        update, freeze, saturated, diagonal, cosine = stream_case(hook)
        print(f"  {name} x5: update {update:.1f} dB, freeze {freeze:.1f} dB, r55 = {diagonal}, g16 {cosine:.3f}")
        assert not saturated
        assert diagonal >= sic.DIAGONAL_FLOOR
        assert cosine > 0.8
        assert update > reference[0] - 3 and freeze > reference[1] - 3

    # Remove the floor once to show that the checks catch a zero diagonal
    saved = sic.DIAGONAL_FLOOR
    sic.DIAGONAL_FLOOR = 0
    try:
        update, freeze, _, diagonal, cosine = stream_case(silent_stream)
    finally:
        sic.DIAGONAL_FLOOR = saved
    print(f"  without the floor, silent x5: update {update:.1f} dB, freeze {freeze:.1f} dB,"
          f" r55 = {diagonal}, g16 {cosine:.3f}")
    assert diagonal == 0 and cosine < 0.5 and freeze < reference[1] - 3


# Receive gain shift

def test_gain_shift():
    print("  mean learning level F = 2^(k/2 - 11 - G) in dBFS")
    print("  k   " + "".join(f"  G={shift:<4d}" for shift in range(6)))
    for exponent in range(4, 9):
        levels = [sic.to_dbfs(sic.smallest_learned_leakage(exponent, shift)) for shift in range(6)]
        print(f"  {exponent}   " + "".join(f"{level:8.1f}" for level in levels))
    assert sic.to_dbfs(sic.smallest_learned_leakage(8, 0)) > -48 > sic.to_dbfs(sic.smallest_learned_leakage(8, 4)), (
        "-48 dBFS does not lie between F at G=0 and at G=4 for k=8")

    figures = {int(row[0]): float(row[-1]) for row in section_table("Receive gain shift", "G")}
    exponent = 8
    snapshots = 1200
    forgetting = 1 - 2.0 ** -exponent
    leakage = leakage_matrix() * (10 ** (-48 / 20) / 0.35)
    port_levels = 0.35 * np.sqrt(np.sum(np.abs(leakage) ** 2, axis=1))
    results = {}
    for shift in (0, 4):
        floor = sic.smallest_learned_leakage(exponent, shift)
        moved = []
        predicted = []

        # Count the moved rails of tile 0's receive terms over the second half of the run
        def count_moves(index, before, after):
            if index >= snapshots // 2:
                moved.append(np.mean(before[0, 16:] != after[0, 16:]))
                growth = math.sqrt(1 - forgetting ** (index + 1))
                predicted.append(np.mean(np.exp(-2 * floor * growth / port_levels)))

        canceller = sic.Canceller()
        update, _ = train(canceller, exponent, shift, leakage, 0.35, snapshots, seed=50, watch=count_moves)
        results[shift] = freeze_cancellation(canceller, exponent, shift, leakage, 0.35, 100, seed=51)
        ratio = np.mean(moved) / np.mean(predicted)
        print(f"  k={exponent}, -48 dBFS, G={shift}: freeze {results[shift]:.1f} dB (specified {figures[shift]:.1f} dB),"
              f" update {update:.1f} dB, tile 0 moves {np.mean(moved):.4f} against exp(-2F/|d|) {np.mean(predicted):.4f}")
        assert 0.8 <= ratio <= 1.25, (f"G={shift}: tile 0 moves {ratio:.2f} times exp(-2F/|d|), so the mean level F"
                                      f" of {sic.to_dbfs(floor):.1f} dBFS does not hold")
        assert abs(results[shift] - figures[shift]) <= 0.5, (
            f"G={shift}: freeze {results[shift]:.1f} dB, the section Receive gain shift gives {figures[shift]:.1f} dB")

    # Check both sides of F
    assert results[4] > 6, "leakage at -48 dBFS not learned with G=4"
    assert 3 < results[0] < results[4], f"leakage 6 dB below F cancelled by {results[0]:.1f} dB with G=0"


# Saturation limit

def test_saturation_limit():
    exponent = 8
    shift = 1
    limit = sic.saturation_level(exponent, shift)
    print(f"  k={exponent}, G={shift}: receive terms reach 32 at |d| = {limit:.2f}")
    results = {}
    for level, expect in ((0.7, False), (math.sqrt(2) * 32767 / 32768, True)):
        rng = np.random.default_rng(60)
        canceller = sic.Canceller()
        first_flag = None
        for index in range(1500):
            phases = rng.integers(0, 4, size=16)
            x = 0.5 * np.exp(1j * (np.pi / 4 + np.pi / 2 * phases))
            x[1:] *= 0.2
            x_samples = to_samples(x)
            d_value = to_complex(x_samples[:1])[0] / abs(to_complex(x_samples[:1])[0]) * level
            d_samples = to_samples([d_value] * 16)
            _, flag = canceller.process(0, 1, exponent, shift, x_samples, d_samples)
            if flag and first_flag is None:
                first_flag = index + 1
        terms = canceller.states[0, 0, 16:, :]
        peak = np.abs(terms).max() / 1024
        predicted = 2 ** (exponent / 2 + shift) * level
        print(f"  |d| = {level:.2f}: first flag at snapshot {first_flag}, largest stored rail {peak:.2f},"
              f" predicted magnitude {predicted:.1f}")
        assert (first_flag is not None) == expect
        results[expect] = (first_flag, peak)

    # Check the figures that the section Saturation limit quotes from the model
    with open(SPEC_PATH) as handle:
        text = " ".join(handle.read().split())
    quoted = re.search(r"largest stored term of ([0-9.]+) after 1,500 snapshots at 0.7 and raises the flag at"
                       r" snapshot ([0-9]+) at full scale", text)
    assert quoted, "the section Saturation limit quotes no model figures"
    quoted_peak = float(quoted.group(1))
    quoted_flag = int(quoted.group(2))
    print(f"  the specification quotes {quoted_peak} and snapshot {quoted_flag}")
    assert results[True][0] == quoted_flag and round(results[False][1], 1) == quoted_peak, (
        f"the section Saturation limit quotes the flag at snapshot {quoted_flag} and a largest term of"
        f" {quoted_peak}; the model gives {results[True][0]} and {results[False][1]:.1f}")


# Runner

def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = []
    for name, function in tests:
        print(f"{name}")
        start = time.perf_counter()
        try:
            function()
        except AssertionError as error:
            failed.append(name)
            print(f"  FAIL {name}: {error}")
        except Exception:
            failed.append(name)
            traceback.print_exc()
            print(f"  FAIL {name}: exception")
        else:
            passed += 1
            print(f"  ok ({time.perf_counter() - start:.1f} s)")
    if failed:
        print("failed: " + ", ".join(failed))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
