"""Logit rows with the labels and sums that the model gives for them.

The files have the layout of model.cnn_dump, so that the bench reads either.
"""

import argparse
import os

import numpy as np

from model.network import argmax_labels
from model.stats import frame_sums


def blob_logits(rng, rows, cols):
    # background everywhere, an iris disc, a pupil ellipse and a few glints
    logits = rng.integers(-20, 20, size=(rows, cols, 4))
    logits[:, :, 0] += 40
    r, c = np.mgrid[0:rows, 0:cols]
    cy, cx = rows * rng.uniform(0.35, 0.65), cols * rng.uniform(0.35, 0.65)
    iris = ((r - cy) / (rows * 0.4)) ** 2 + ((c - cx) / (cols * 0.3)) ** 2 < 1
    logits[iris, 2] += 70
    angle = rng.uniform(0, np.pi)
    du, dv = c - cx, r - cy
    a = du * np.cos(angle) + dv * np.sin(angle)
    b = -du * np.sin(angle) + dv * np.cos(angle)
    pupil = (a / (cols * 0.15)) ** 2 + (b / (rows * 0.1)) ** 2 < 1
    logits[pupil, 1] += 140
    for _ in range(rng.integers(2, 14)):
        gy, gx = rng.integers(0, rows), rng.integers(0, cols)
        logits[gy, gx, 3] += 200
        if rng.random() < 0.5 and gx + 1 < cols:
            logits[gy, gx + 1, 3] += 200
    return np.clip(logits, -128, 127)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--kind", choices=("blobs", "noise", "ties"), default="blobs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    rows, cols = args.height // 2, args.width // 2
    if args.kind == "blobs":
        logits = blob_logits(rng, rows, cols)
    elif args.kind == "noise":
        logits = rng.integers(-128, 128, size=(rows, cols, 4))
    else:
        # few distinct values, so that the sums of four often tie
        logits = rng.choice([-128, -1, 0, 1, 127], size=(rows, cols, 4))
    logits = logits.astype(np.int64)

    labels = argmax_labels(logits, args.height, args.width)
    sums = frame_sums(labels)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "size.txt"), "w") as handle:
        handle.write(f"{args.width} {args.height}\n")
    with open(os.path.join(args.out, "head.hex"), "w") as handle:
        for r in range(rows):
            for p in range(cols):
                word = 0
                for k in range(4):
                    word |= (int(logits[r, p, k]) & 0xFF) << (8 * k)
                handle.write(f"{word:08x}\n")
    with open(os.path.join(args.out, "labels.hex"), "w") as handle:
        handle.write("\n".join(str(v) for v in labels.ravel()) + "\n")
    with open(os.path.join(args.out, "sums.txt"), "w") as handle:
        handle.write("\n".join(f"{name} {value}" for name, value in sums.lines()) + "\n")


if __name__ == "__main__":
    main()
