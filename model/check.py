import argparse
import math

import numpy as np

from . import eyes, network, stats
from .config import Settings
from .fit import fit_both
from .weights import hand_set_layers

# pupil centre within this distance of the drawn centre, in pixels
CENTRE_LIMIT = 1.5
ACCURACY_LIMIT = 0.98

SCENES = (
    eyes.Eye(250.3, 190.7, 45.0, 30.0, 0.5, iris_r=95.0,
             glints=[(270.0, 120.0, 3.0, 1015), (200.0, 250.0, 2.5, 1010), (330.0, 280.0, 2.0, 1020)]),
    eyes.Eye(180.6, 220.2, 28.0, 27.0, 0.0, iris_r=70.0, glints=[(150.0, 190.0, 2.0, 1021)]),
    eyes.Eye(330.1, 160.9, 40.0, 18.0, -1.1, iris_r=80.0,
             glints=[(300.0, 110.0, 2.5, 1019), (370.0, 120.0, 2.5, 1016)]),
    eyes.Eye(256.4, 200.5, 60.0, 52.0, 2.2, iris_r=120.0, glints=[(256.0, 110.0, 3.0, 1023)]),
    eyes.Eye(120.2, 90.8, 22.0, 10.0, 0.9, iris_r=40.0, glints=[(100.0, 60.0, 2.0, 1018)]),
)

DEEP_LAYERS = ("enc2", "enc3", "mid_dw", "mid_pw", "dec2", "dec1")


def shifted_labels(window, layers, broken):
    out = {}

    def keep(name, value):
        if name == broken:
            value = np.concatenate([np.zeros_like(value[:1]), value[:-1]], axis=0)
        out[name] = value
        return value

    s = network.stem_input(window)[:, :, None]
    stem = keep("stem", network.requantize(network.conv3x3_stride2(s, layers["stem"], -128), layers["stem"]))
    enc2 = keep("enc2", network.requantize(network.conv3x3_stride2(stem, layers["enc2"], 0), layers["enc2"]))
    enc3 = keep("enc3", network.requantize(network.conv3x3_stride2(enc2, layers["enc3"], 0), layers["enc3"]))
    mid = keep("mid_dw", network.requantize(network.depthwise3x3(enc3, layers["mid_dw"]), layers["mid_dw"]))
    mid = keep("mid_pw", network.requantize(mid @ layers["mid_pw"].weights, layers["mid_pw"]))
    dec2 = keep("dec2", network.requantize(network.upsample(mid) @ layers["dec2"].weights, layers["dec2"],
                                           skip=enc2))
    dec1 = keep("dec1", network.requantize(network.upsample(dec2) @ layers["dec1"].weights, layers["dec1"],
                                           skip=stem))
    head = network.requantize(dec1 @ layers["head"].weights, layers["head"], relu=False)
    return network.argmax_labels(head, *window.shape)


def main():
    parser = argparse.ArgumentParser(description="check the hand-set network on drawn eyes")
    parser.add_argument("--swap", action="store_true", help="swap the pupil and iris logits")
    args = parser.parse_args()
    layers = hand_set_layers()
    if args.swap:
        layers["head"].weights[:, [1, 2]] = layers["head"].weights[:, [2, 1]]
    settings = Settings(width=512, height=400, blink_threshold=64)
    failures = []
    worst = {}

    for index, eye in enumerate(SCENES):
        window, classes = eyes.draw(eye, 512, 400, seed=200 + index)
        labels, _ = network.label_window(window, layers)
        accuracy = float((labels == classes).mean())
        per_class = [float(((labels == k) & (classes == k)).sum() / max((classes == k).sum(), 1))
                     for k in range(4)]
        sums = stats.frame_sums(labels)
        single, double = fit_both(sums, settings)
        line = f"scene {index}: pixel accuracy {accuracy:.4f}, per class " + \
               " ".join(f"{v:.3f}" for v in per_class)
        if double.fit_ok:
            error = math.hypot(double.words[3] - eye.pupil_x, double.words[4] - eye.pupil_y)
            line += f", centre error {error:.2f} px"
            if error > CENTRE_LIMIT:
                failures.append(f"scene {index}: centre {error:.2f} px from the drawn one")
        else:
            failures.append(f"scene {index}: no fit ({double.failure})")
        if accuracy < ACCURACY_LIMIT:
            failures.append(f"scene {index}: pixel accuracy {accuracy:.4f}")
        for k in range(1, 10):
            worst[k] = max(worst.get(k, 0.0), abs(float(single.words[k]) - double.words[k]))
        print(line)

    # a fault in any deep layer has to reach the labels
    window, _ = eyes.draw(SCENES[0], 512, 400, seed=200)
    labels, _ = network.label_window(window, layers)
    for name in DEEP_LAYERS:
        changed = int((shifted_labels(window, layers, name) != labels).sum())
        print(f"{name} one row late: {changed} labels change")
        if changed == 0:
            failures.append(f"{name}: a row fault leaves the labels unchanged")

    print("largest FP32 difference from double on these scenes: "
          + ", ".join(f"word {k} {v:.3g}" for k, v in worst.items()))
    for failure in failures:
        print("FAIL", failure)
    if failures:
        raise SystemExit(1)
    print("PASS")


if __name__ == "__main__":
    main()
