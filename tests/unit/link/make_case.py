"""Lane words and expected frames for one link case, from its stream line and model/link.py."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import link  # noqa: E402


def stream_settings(case_path):
    settings = {"delays": [0, 0, 0, 0], "frames": 1024, "seed": 1, "corrupt": []}
    with open(case_path) as case:
        for line in case:
            fields = line.split()
            if not fields or fields[0] != "stream":
                continue
            index = 1
            while index < len(fields):
                key = fields[index]
                if key == "delays":
                    settings["delays"] = [int(value) for value in fields[index + 1:index + 5]]
                    index += 5
                elif key == "corrupt":
                    settings["corrupt"].append(tuple(int(value, 0) for value in fields[index + 1:index + 6]))
                    index += 6
                elif key == "corrupt_run":
                    lane, first, count, position, octet, control = (int(value, 0) for value in fields[index + 1:index + 7])
                    for frame in range(first, first + count):
                        settings["corrupt"].append((lane, frame, position, octet, control))
                    index += 7
                else:
                    settings[key] = int(fields[index + 1])
                    index += 2
    return settings


def carrier_samples(count, seed):
    """Random samples with stretches of held values, so /F/ and /A/ replacement occurs."""
    generator = random.Random(seed)
    frames = []
    held = None
    for index in range(count):
        if index % 64 >= 56:
            held = held or [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(4)]
            frames.append(list(held))
            continue
        held = None
        frames.append([(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(4)])
    return frames


def main():
    case_path, out_dir = sys.argv[1], sys.argv[2]
    settings = stream_settings(case_path)
    samples = carrier_samples(settings["frames"], settings["seed"])
    lanes = link.transmit(samples, settings["delays"], corrupt=settings["corrupt"])
    received, _ = link.receive(lanes)
    if not settings["corrupt"] and received != samples:
        sys.exit("model receiver does not return the transmitted samples")

    os.makedirs(out_dir, exist_ok=True)
    for lane, words in enumerate(lanes):
        with open(os.path.join(out_dir, "lane%d.hex" % lane), "w") as out:
            for data, control, valid in words:
                out.write("%010x\n" % ((valid << 36) | (control << 32) | data))
    with open(os.path.join(out_dir, "frames.hex"), "w") as out:
        for frame in received:
            value = 0
            for carrier, (i, q) in enumerate(frame):
                value |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * carrier)
            out.write("%032x\n" % value)
    with open(os.path.join(out_dir, "sizes.txt"), "w") as out:
        counts = " ".join("+words%d=%d" % (lane, len(words)) for lane, words in enumerate(lanes))
        out.write("%s +frames=%d\n" % (counts, len(received)))


if __name__ == "__main__":
    main()
