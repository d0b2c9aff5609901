#!/usr/bin/env python3
"""Write the testbench vectors of tests/cases from the reference model."""

import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import ssbtx_model as model  # noqa: E402

WORKLOAD_CYCLES = 2000
WORKLOAD_SEED = 20160
INVALID_RATE = 0.1


def workload_symbols(cycles=WORKLOAD_CYCLES, seed=WORKLOAD_SEED):
    """(sym_data, sym_valid) of every cycle; the data of invalid cycles is random too."""
    rng = random.Random(seed)
    return [(rng.getrandbits(32), rng.random() >= INVALID_RATE) for _ in range(cycles)]


def workload_words(symbols):
    """DAC words of cycles 1 to N - 2 after TX_EN is set, defaults otherwise."""
    tx = model.Transmitter(model.Config.defaults())
    tx.ctrl = model.Control(tx_en=True)
    words = []
    for data, valid in symbols:
        word = tx.step(data, valid)
        if word.cycle >= 1:
            if not word.valid:
                raise RuntimeError(f"word of cycle {word.cycle} is not valid")
            words.append(word)
    return words


def files():
    symbols = workload_symbols()
    words = workload_words(symbols)
    design = model.default_design()
    return {
        "workload_sym.hex": "".join(f"{int(valid)}{data:08x}\n" for data, valid in symbols),
        "workload_dac.hex": "".join(word.hex() + "\n" for word in words),
        "defaults.hex": "".join(f"{model.to_unsigned(c, model.COEF_BITS):03x}\n" for c in design.coefs),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a file differs, write nothing")
    args = parser.parse_args(argv)

    stale = []
    for name, text in files().items():
        path = HERE / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
            print(f"wrote {path} ({len(text.splitlines())} lines)")
    if stale:
        print("not up to date: " + ", ".join(stale), file=sys.stderr)
        return 1
    if args.check:
        print("vectors are up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
