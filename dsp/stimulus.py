import argparse

import numpy as np

from . import evaluate, runner


def main(argv=None):
    parser = argparse.ArgumentParser(description="LTE carriers as model runner input and as int16 I/Q")
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--slots", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--input", help="model runner input, one stream-time per line")
    parser.add_argument("--npy", help="int16 array (antennas, samples, 2)")
    arguments = parser.parse_args(argv)

    signal, _ = evaluate.carriers(arguments.variant, arguments.slots, arguments.seed)
    if arguments.input:
        runner.write_input(arguments.input, arguments.variant, signal)
    if arguments.npy:
        np.save(arguments.npy, np.stack([signal.real, signal.imag], axis=-1).astype(np.int16))


if __name__ == "__main__":
    main()
