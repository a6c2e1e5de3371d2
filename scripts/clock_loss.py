"""Loss of clock insertion from SS to FF per sink, from the clock report's sink lists."""
import argparse
import statistics
import sys


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"clock-loss: {path}:{number}: expected four fields, got {len(fields)}")
            clock, name, _, latest = fields
            sinks[(clock, name)] = float(latest)
    if not sinks:
        sys.exit(f"clock-loss: {path} lists no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()
    slow = read_sinks(arguments.slow)
    fast = read_sinks(arguments.fast)
    keys = [key for key in slow if key[0] == arguments.clock]
    missing = [key[1] for key in keys if key not in fast]
    if not keys or missing:
        sys.exit(f"clock-loss: {len(keys)} {arguments.clock} sinks at SS, {len(missing)} of them missing at FF")
    losses = sorted((slow[key] - fast[key], key[1]) for key in keys)
    print(f"clock loss {arguments.clock}: {len(losses)} sinks, SS latest minus FF latest per sink: "
          f"least {losses[0][0]:.1f} ps ({losses[0][1]}), median {statistics.median(l for l, _ in losses):.1f} ps, "
          f"most {losses[-1][0]:.1f} ps ({losses[-1][1]})")


if __name__ == "__main__":
    main()
