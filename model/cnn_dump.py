import argparse
import os

from . import network
from .generate import build_run
from .packet import run_model


def hex_rows(array, bytes_per_position):
    lines = []
    rows, cols, channels = array.shape
    for r in range(rows):
        for p in range(cols):
            value = 0
            for c in range(channels):
                value |= (int(array[r, p, c]) & 0xFF) << (8 * c)
            lines.append(f"{value:0{2 * bytes_per_position}x}")
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def dump(case, directory):
    run = build_run(case)
    result = run_model(run.events)
    frame = next(f for f in result.frames if f.window is not None and not f.cut)
    os.makedirs(directory, exist_ok=True)

    words = frame.store[:network.WEIGHT_WORDS]
    write_lines(os.path.join(directory, "weights.hex"),
                ["".join(f"{b:02x}" for b in word[::-1]) for word in words])
    height, width = frame.window.shape
    write_lines(os.path.join(directory, "window.hex"), [f"{p:03x}" for p in frame.window.ravel()])
    write_lines(os.path.join(directory, "size.txt"), [f"{width} {height}"])
    for name in network.LAYER_NAMES:
        data = frame.layers[name]
        write_lines(os.path.join(directory, f"{name}.hex"), hex_rows(data, data.shape[2]))
    write_lines(os.path.join(directory, "labels.hex"), [str(v) for v in frame.labels.ravel()])
    write_lines(os.path.join(directory, "sums.txt"),
                [f"{name} {value}" for name, value in frame.sums.lines()])


def main():
    parser = argparse.ArgumentParser(description="write one frame's network data as hex files")
    parser.add_argument("--case", default="labels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    dump(args.case, args.out)


if __name__ == "__main__":
    main()
