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

# Operating configuration of the workload run: a correction table drawn over
# the whole 7-bit range of each of its four fields, pre-emphasis taps
# (e0, e1, e2) of each rail other than the reset value (0, 16, 0), and
# symbols valid in every cycle
OPERATING_CYCLES = 2000
OPERATING_SEED = 20170
OPERATING_TABLE_SEED = 20171
OPERATING_PRE_I = (-3, 21, -5)
OPERATING_PRE_Q = (-2, 20, -4)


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


def operating_table(seed=OPERATING_TABLE_SEED):
    """64 correction words, each field drawn from -64 to +63."""
    rng = random.Random(seed)
    lim = 1 << (model.CORR_BITS - 1)
    return [model.correction_word(*(rng.randint(-lim, lim - 1) for _ in range(4))) for _ in range(64)]


def operating_symbols(cycles=OPERATING_CYCLES, seed=OPERATING_SEED):
    """(sym_data, sym_valid) of every cycle, valid in all of them."""
    rng = random.Random(seed)
    return [(rng.getrandbits(32), True) for _ in range(cycles)]


def operating_config(table):
    cfg = model.Config.defaults()
    cfg.pre_i = OPERATING_PRE_I
    cfg.pre_q = OPERATING_PRE_Q
    cfg.corr_table = table
    cfg.__post_init__()
    return cfg


def operating_words(symbols, table):
    """DAC words of cycles 1 to N - 2 with TX_EN and CORR_EN set before cycle 0."""
    tx = model.Transmitter(operating_config(table))
    tx.ctrl = model.Control(tx_en=True, corr_en=True)
    tx.corrected = [True, True]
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
    table = operating_table()
    op_symbols = operating_symbols()
    op_words = operating_words(op_symbols, table)
    taps = OPERATING_PRE_I + OPERATING_PRE_Q
    return {
        "workload_sym.hex": "".join(f"{int(valid)}{data:08x}\n" for data, valid in symbols),
        "workload_dac.hex": "".join(word.hex() + "\n" for word in words),
        "defaults.hex": "".join(f"{model.to_unsigned(c, model.COEF_BITS):03x}\n" for c in design.coefs),
        "operating_corr.hex": "".join(f"{w:07x}\n" for w in table),
        "operating_pre.hex": "".join(f"{model.to_unsigned(e, model.PRE_TAP_BITS):02x}\n" for e in taps),
        "operating_sym.hex": "".join(f"{int(valid)}{data:08x}\n" for data, valid in op_symbols),
        "operating_dac.hex": "".join(word.hex() + "\n" for word in op_words),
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
