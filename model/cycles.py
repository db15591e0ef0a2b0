import argparse

from . import ldpc_code, ldpc_decoder


def main():
    parser = argparse.ArgumentParser(description="Decoder cycles per iteration from the code tables.")
    parser.add_argument("--l0", type=int, default=ldpc_code.PLANNED_L0,
                        help="pipeline cycles between a row group's last read and its first write, minus one")
    parser.add_argument("--iterations", type=int, default=20)
    parser.add_argument("--node-units", type=int, nargs="+", default=list(ldpc_code.DEPLOYED_NODE_UNITS))
    arguments = parser.parse_args()

    print("%-5s %5s %3s %10s %12s %13s" % ("rate", "E", "N", "iteration", "decode", "per iteration"))
    for rate, code in enumerate(ldpc_decoder.codes()):
        for units in arguments.node_units:
            steady = ldpc_decoder.iteration_cycles(rate, units, arguments.l0)
            total = ldpc_decoder.decode_cycles(rate, units, arguments.iterations, arguments.l0)
            print("%-5s %5d %3d %10d %12d %13.1f" % (code["rate"], len(code["entries"]), units, steady, total,
                                                   total / arguments.iterations))


if __name__ == "__main__":
    main()
