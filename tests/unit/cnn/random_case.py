"""Write a CNN unit case with random weights and pixels in the cnn_dump format."""

import argparse
import os

import numpy as np

from model import network


def random_layers(rng):
    layers = {}
    for name, (_, cout, terms, _, _, _) in network.LAYERS.items():
        weights = rng.integers(-128, 128, size=(terms, cout))
        bias = rng.integers(-(1 << 23), 1 << 23, size=cout) >> rng.integers(0, 16, size=cout)
        multiplier = rng.integers(0, 1 << 16, size=cout)
        shift = rng.integers(0, 32, size=cout)
        layers[name] = network.Layer(name, weights, bias, multiplier, shift)
    return layers


def hex_rows(array):
    rows, cols, channels = array.shape
    lines = []
    for r in range(rows):
        for p in range(cols):
            value = 0
            for c in range(channels):
                value |= (int(array[r, p, c]) & 0xFF) << (8 * c)
            lines.append(f"{value:0{2 * channels}x}")
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=128)
    parser.add_argument("--height", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pixel-seed", type=int, help="draw the pixels apart, so that cases of another size share the weights")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    layers = random_layers(rng)
    if args.pixel_seed is not None:
        rng = np.random.default_rng(args.pixel_seed)
    window = rng.integers(0, 1024, size=(args.height, args.width))
    out = network.run_network(window, layers)

    os.makedirs(args.out, exist_ok=True)
    store = network.pack_weights(layers)
    write(os.path.join(args.out, "weights.hex"), ["".join(f"{b:02x}" for b in word[::-1]) for word in store])
    write(os.path.join(args.out, "window.hex"), [f"{p:03x}" for p in window.ravel()])
    write(os.path.join(args.out, "size.txt"), [f"{args.width} {args.height}"])
    for name in network.LAYER_NAMES:
        write(os.path.join(args.out, f"{name}.hex"), hex_rows(out[name]))


if __name__ == "__main__":
    main()
