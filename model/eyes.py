from dataclasses import dataclass, field

import numpy as np

BACKGROUND, PUPIL, IRIS, GLINT = 0, 1, 2, 3

LEVEL = {BACKGROUND: 660, IRIS: 390, PUPIL: 70}


@dataclass
class Eye:
    pupil_x: float
    pupil_y: float
    pupil_a: float
    pupil_b: float
    pupil_angle: float = 0.0
    iris_x: float = None
    iris_y: float = None
    iris_r: float = 0.0
    glints: list = field(default_factory=list)
    lid: float = None
    noise: float = 6.0
    levels: dict = None


def draw(eye, width, height, seed):
    levels = dict(LEVEL)
    if eye.levels:
        levels.update(eye.levels)
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    classes = np.full((height, width), BACKGROUND, dtype=np.int64)

    # iris disc
    if eye.iris_r > 0:
        ix = eye.pupil_x if eye.iris_x is None else eye.iris_x
        iy = eye.pupil_y if eye.iris_y is None else eye.iris_y
        classes[(x - ix) ** 2 + (y - iy) ** 2 <= eye.iris_r ** 2] = IRIS

    # pupil ellipse
    if eye.pupil_a > 0 and eye.pupil_b > 0:
        cos, sin = np.cos(eye.pupil_angle), np.sin(eye.pupil_angle)
        du = (x - eye.pupil_x) * cos + (y - eye.pupil_y) * sin
        dv = -(x - eye.pupil_x) * sin + (y - eye.pupil_y) * cos
        classes[(du / eye.pupil_a) ** 2 + (dv / eye.pupil_b) ** 2 <= 1.0] = PUPIL

    # lid covers everything above its edge
    if eye.lid is not None:
        classes[y < eye.lid] = BACKGROUND

    # glints as (x, y, radius, level)
    glint_level = np.zeros((height, width))
    for gx, gy, radius, level in eye.glints:
        disc = (x - gx) ** 2 + (y - gy) ** 2 <= radius ** 2
        classes[disc] = GLINT
        glint_level[disc] = level

    image = np.zeros((height, width))
    for cls in (BACKGROUND, IRIS, PUPIL):
        image[classes == cls] = levels[cls]
    image[classes == GLINT] = glint_level[classes == GLINT]
    rng = np.random.default_rng(seed)
    image += rng.normal(0.0, eye.noise, size=image.shape)
    glint_mask = classes == GLINT
    image[glint_mask] = glint_level[glint_mask] - np.abs(rng.normal(0.0, 1.5, size=glint_mask.sum()))
    pixels = np.clip(np.rint(image), 0, 1023).astype(np.int64)
    return pixels, classes


def pad_frame(window, frame_width, frame_height, x0, y0, seed):
    rng = np.random.default_rng(seed + 1000)
    frame = np.clip(np.rint(rng.normal(LEVEL[BACKGROUND], 6.0, (frame_height, frame_width))), 0, 1023)
    frame = frame.astype(np.int64)
    height, width = window.shape
    rows = min(height, frame_height - y0)
    cols = min(width, frame_width - x0)
    frame[y0:y0 + rows, x0:x0 + cols] = window[:rows, :cols]
    return frame
