#!/usr/bin/env python3
"""Cycle vectors for the tile unit bench, from the reference model's per-tile function."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import sic_model  # noqa: E402

SLOTS = 32
WORDS = 8


def to_bits(value, bits):
    return value & ((1 << bits) - 1)


def chain_data(beat):
    real, imag = beat
    return (to_bits(imag, 20) << 20) | to_bits(real, 20)


def ring_word(state, word):
    data = 0
    for e in range(4):
        real, imag = state[4 * word + e]
        data |= ((to_bits(imag, 16) << 16) | to_bits(real, 16)) << (32 * e)
    return data


def random_state(rng, tile_id):
    # A quiet row (small diagonal and entries) lets a freeze quotient reach its limit of 16 while
    # nothing else saturates, so the limit's own flag is seen
    quiet = rng.random() < 0.3
    state = []
    for slot in range(SLOTS):
        if slot == tile_id:
            state.append((rng.randint(16, 1 << 9 if quiet else 1 << 13), 0))
        elif slot > tile_id:
            scale = 1 << 6 if quiet else rng.choice([1 << 6, 1 << 10, 1 << 12, 1 << 14])
            state.append((rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)))
        else:
            state.append((rng.randint(-(1 << 15), (1 << 15) - 1), rng.randint(-(1 << 15), (1 << 15) - 1)))
    return state


def random_value(rng, big):
    if big:
        return rng.randint(-(1 << 19), (1 << 19) - 1)
    scale = rng.choice([1 << 8, 1 << 12, 1 << 14, 1 << 15, 1 << 16])
    return rng.randint(-scale, scale - 1)


class Schedule:
    """Per-cycle pin values and the expected outputs."""

    def __init__(self, cycles):
        self.chain = [None] * cycles
        self.ring = [None] * cycles
        self.reset = [0] * cycles
        self.chain_expected = []
        self.ring_expected = []

    def ring_free(self, cycle):
        return self.ring[cycle] is None


def build(tile_id, seed, snapshots, micro_rotations):
    rng = random.Random(seed)
    constants = sic_model.package_constants(micro_rotations=micro_rotations)
    latency = constants["TILE_LATENCY"]
    read_offset = constants["STATE_READ_OFFSET"]
    write_offset = constants["STATE_WRITE_OFFSET"]

    cycles = 400 + snapshots * 200 + latency
    schedule = Schedule(cycles)
    beats_in = 32 if tile_id == 0 else 33 - tile_id
    last_beat = 31 - tile_id

    # Load a first state through the ring
    state = random_state(rng, tile_id)
    cycle = 4
    for reset_cycle in range(0, 3):
        schedule.reset[reset_cycle] = 1
    order = list(range(WORDS))
    rng.shuffle(order)
    for word in order:
        schedule.ring[cycle] = (1, tile_id, word, ring_word(state, word), None)
        schedule.ring_expected.append((cycle + 1, tile_id, word, 0, 0))
        cycle += rng.choice([1, 1, 2])
    diagonal_cycle = cycle + 2

    counts = {"update": 0, "freeze": 0, "swaps": 0, "back_to_back": 0, "saturated": 0, "resets": 0}
    previous_last_write = None
    for index in range(snapshots):
        update = rng.random() < 0.65
        exponent = rng.randint(4, 8)
        subband = rng.randint(0, 15)
        big = rng.random() < 0.08
        beats = []
        for _ in range(beats_in - (0 if tile_id == 0 else 1)):
            beats.append((random_value(rng, big and rng.random() < 0.3), random_value(rng, big and rng.random() < 0.3)))
        if tile_id != 0:
            beats.append((rng.randint(1 << 10, 1 << 14), 0))
        flags_in = [rng.random() < 0.03 for _ in beats]

        # Set the diagonal to a chosen multiple of the stored diagonal, up to 24, to cover the
        # freeze quotient's range and its limit of 16
        if rng.random() < 0.3:
            quotient = rng.uniform(0, 24)
            angle = rng.uniform(-math.pi, math.pi)
            magnitude = quotient * state[tile_id][0] * 16
            beats[0] = tuple(max(-(1 << 19), min((1 << 19) - 1, int(magnitude * f(angle)))) for f in (math.cos, math.sin))

        # Place the snapshot's beats
        for j, beat in enumerate(beats):
            kind = 0
            if tile_id != 0 and j == len(beats) - 1:
                kind = 2
            elif tile_id + j >= 16:
                kind = 1
            schedule.chain[diagonal_cycle + j] = (1, int(j == 0), kind, subband, int(update), exponent,
                                                  int(flags_in[j]), chain_data(beat))

        result = sic_model.tile_step(tile_id, update, exponent, state, beats, flags_in,
                                     micro_rotations=micro_rotations)
        for j, (beat, flag) in enumerate(zip(result.beats, result.saturated_beats)):
            kind = 2 if j == len(result.beats) - 1 else (0 if tile_id + 1 + j < 16 else 1)
            schedule.chain_expected.append((diagonal_cycle + 1 + j + latency - 1, int(j == 0), kind, subband,
                                            int(update), exponent, int(flag), chain_data(beat)))
        counts["update" if update else "freeze"] += 1
        counts["saturated"] += int(result.saturated_beats[-1])
        state = result.state
        last_write = diagonal_cycle + write_offset + last_beat
        previous_last_write = last_write

        # Choose what follows: back to back, a gap, a swap or a reset
        choice = rng.random()
        next_cycle = diagonal_cycle + 32
        if choice < 0.35:
            counts["back_to_back"] += 1
        elif choice < 0.6:
            next_cycle += rng.randint(1, 40)
        elif choice < 0.88 or index == snapshots - 1:
            # Swap in a new state after the last write
            new_state = random_state(rng, tile_id)
            cycle = last_write + 1 + rng.randint(0, 3)
            order = list(range(WORDS))
            rng.shuffle(order)
            for word in order:
                while not schedule.ring_free(cycle):
                    cycle += 1
                schedule.ring[cycle] = (1, tile_id, word, ring_word(new_state, word), ring_word(state, word))
                schedule.ring_expected.append((cycle + 1, tile_id, word, 1, ring_word(state, word)))
                cycle += rng.choice([1, 1, 1, 2])
            state = new_state
            counts["swaps"] += 1
            next_cycle = max(next_cycle, cycle - read_offset + rng.randint(0, 6))
        elif choice < 0.96:
            # Reset with beats in flight; beats after the reset edge are dropped and the state is reloaded
            start = diagonal_cycle + rng.randint(1, latency + 30)
            while any(schedule.ring[c] is not None for c in range(start - 2, start + 5)):
                start += 1
            for reset_cycle in range(start, start + 3):
                schedule.reset[reset_cycle] = 1
            schedule.chain_expected = [row for row in schedule.chain_expected if row[0] <= start]
            for cycle in range(start, diagonal_cycle + len(beats)):
                schedule.chain[cycle] = None
            cycle = max(start + 4, last_write + 2)
            new_state = random_state(rng, tile_id)
            order = list(range(WORDS))
            rng.shuffle(order)
            for word in order:
                schedule.ring[cycle] = (1, tile_id, word, ring_word(new_state, word), None)
                schedule.ring_expected.append((cycle + 1, tile_id, word, 0, 0))
                cycle += 1
            state = new_state
            counts["resets"] += 1
            next_cycle = max(next_cycle, cycle + 2)
        else:
            # Reset while idle, then reload the state
            start = last_write + latency + 4
            for reset_cycle in range(start, start + 3):
                schedule.reset[reset_cycle] = 1
            cycle = start + 4
            new_state = random_state(rng, tile_id)
            order = list(range(WORDS))
            rng.shuffle(order)
            for word in order:
                schedule.ring[cycle] = (1, tile_id, word, ring_word(new_state, word), None)
                schedule.ring_expected.append((cycle + 1, tile_id, word, 1, ring_word(state, word)))
                cycle += 1
            state = new_state
            counts["resets"] += 1
            next_cycle = max(next_cycle, cycle + 2)
        diagonal_cycle = next_cycle

    # Pass foreign ring words wherever the ring is free
    end = diagonal_cycle + latency + 40
    for cycle in range(2, end - 8):
        if schedule.ring[cycle] is None and rng.random() < 0.1 and not any(schedule.reset[cycle - 2:cycle + 3]):
            other = rng.choice([t for t in range(16) if t != tile_id])
            data = rng.getrandbits(128)
            word = rng.randint(0, 7)
            schedule.ring[cycle] = (1, other, word, data, None)
            schedule.ring_expected.append((cycle + 1, other, word, 1, data))
    schedule.ring_expected.sort()

    # Refuse a ring word that a reset would drop, since the expectations keep every word
    # A reset driven in cycles s to e drops the words driven in cycles s to e + 1.
    for cycle in range(1, end):
        if schedule.ring[cycle] is not None and (schedule.reset[cycle] or schedule.reset[cycle - 1]):
            raise ValueError(f"ring word at cycle {cycle} falls inside a reset")
    return schedule, end, counts


def write(schedule, end, tile_id, prefix):
    with open(prefix + ".in", "w") as handle:
        handle.write(f"{tile_id:x} {end:x}\n")
        for cycle in range(end):
            chain = schedule.chain[cycle] or (0, 0, 0, 0, 0, 0, 0, 0)
            ring = schedule.ring[cycle] or (0, 0, 0, 0, None)
            fields = [schedule.reset[cycle]] + list(chain) + list(ring[:4])
            handle.write("{:x} {:x} {:x} {:x} {:x} {:x} {:x} {:x} {:010x} {:x} {:x} {:x} {:032x}\n".format(*fields))
    with open(prefix + ".chain", "w") as handle:
        for row in schedule.chain_expected:
            handle.write("{:x} {:x} {:x} {:x} {:x} {:x} {:x} {:010x}\n".format(*row))
    with open(prefix + ".ring", "w") as handle:
        for row in schedule.ring_expected:
            handle.write("{:x} {:x} {:x} {:x} {:032x}\n".format(*row))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snapshots", type=int, default=40)
    parser.add_argument("--micro-rotations", type=int, default=sic_model.package_constants()["MICRO_ROTATIONS"])
    parser.add_argument("--out", required=True, help="output prefix")
    args = parser.parse_args()
    schedule, end, counts = build(args.tile, args.seed, args.snapshots, args.micro_rotations)
    write(schedule, end, args.tile, args.out)
    print(f"tile {args.tile} seed {args.seed}: {end} cycles, {len(schedule.chain_expected)} chain beats, "
          f"{len(schedule.ring_expected)} ring words, " + ", ".join(f"{k} {v}" for k, v in counts.items()))


if __name__ == "__main__":
    main()
