#!/usr/bin/env python3
"""Sustained workload CRC generator.

Builds the sustained workload of the verification plan, runs it through the
reference model and writes the expected CRC of each of its 44 passes to
workload_crc.hex beside this script, one line of eight lowercase hex digits
per pass. The file is read by $readmemh, so it carries no comment line.
Revision B with NW_ENABLE clear is run too and must give the same CRCs.
"""

import sys
import time
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import sfs_model as model  # noqa: E402

OUTPUT = HERE / "workload_crc.hex"
SAMPLE_SEED = 0x2545F491
RNG_SEED = 0x01234567
INIT_GAIN = 0x0100
OUT_EXP = 3
RED = 0
SUBFRAMES = 2
PASSES = model.LAST_PASS_INDEX + 1


def target_image():
    row = np.arange(model.ROWS)[:, None]
    column = np.arange(model.COLUMNS)[None, :]
    return (7 * row + 3 * column + ((row ^ column) & 31)) & 255


def west_passes():
    beats = model.BEATS_PER_PASS * SUBFRAMES * PASSES
    states = model.xorshift_states(SAMPLE_SEED, beats * model.LANES).astype(np.int64)

    # Halve both halves of each state as signed 16-bit values
    sample_i = model.wrap_signed(states & 0xFFFF, 16) >> 1
    sample_q = model.wrap_signed(states >> 16, 16) >> 1
    words = model.pack_samples(sample_i, sample_q)
    return words.reshape(SUBFRAMES * PASSES, model.BEATS_PER_PASS, model.LANES)


def row_exponents():
    row = np.arange(model.BEATS_PER_PASS) // model.BEATS_PER_ROW
    return (row % 5) - 2


def run_workload(revision, passes, exponent):
    sequencer = model.SubframeSequencerModel(revision=revision)
    sequencer.write_register("INIT_GAIN", INIT_GAIN)
    sequencer.write_register("OUT_EXP", OUT_EXP)
    sequencer.write_register("RNG_SEED", RNG_SEED)

    # Load the red image
    taken, events = sequencer.load_image(target_image(), RED)
    if taken != model.IMAGE_BEATS or events:
        raise RuntimeError(f"image load took {taken} beats with events {sorted(events)}")

    crcs = []
    for subframe in range(SUBFRAMES):
        first = 0x20 if subframe == 0 else 0
        for pass_index in range(PASSES):
            tag = (RED << 6) | first | pass_index
            result = sequencer.run_pass(passes[len(crcs)], exponent, tag)
            crcs.append(result.crc())
            print(f"  rev {revision} subframe {subframe} pass {pass_index:2d}: "
                  f"crc {crcs[-1]:08x} gain {result.gain:5d} scale {result.scale:5d} "
                  f"sat {int(result.saturated.sum()):5d} {' '.join(sorted(result.events))}")
    return crcs


def main():
    start = time.time()
    print("building west samples")
    passes = west_passes()
    exponent = row_exponents()

    print("running revision a")
    crcs = run_workload("a", passes, exponent)

    print("running revision b with NW_ENABLE clear")
    crcs_b = run_workload("b", passes, exponent)
    if crcs_b != crcs:
        mismatched = [index for index, (a, b) in enumerate(zip(crcs, crcs_b)) if a != b]
        raise SystemExit(f"FAIL: revision b differs from revision a in passes {mismatched}")

    OUTPUT.write_text("".join(f"{crc:08x}\n" for crc in crcs))
    print(f"wrote {len(crcs)} CRCs to {OUTPUT} in {time.time() - start:.2f} s")


if __name__ == "__main__":
    main()
