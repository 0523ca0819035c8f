import struct
from dataclasses import dataclass, field, replace

import numpy as np

from .network import WEIGHT_WORDS, WORD_BYTES

TYPE_WEIGHTS = 0x01
TYPE_SETTINGS = 0x02
SETTINGS_BYTES = 72

TAG_PAYLOAD, TAG_RESERVED, TAG_HEADER, TAG_CLOSING = 0, 1, 2, 3


def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_f32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


@dataclass
class Settings:
    x0: int = 64
    y0: int = 0
    width: int = 512
    height: int = 400
    blink_threshold: int = 256
    min_points: int = 12
    min_rows: int = 3
    pivot_floor: int = 0x35800000
    coefficients: list = field(default_factory=lambda: [f32_bits(v) for v in
                                                        (0, 1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0)])

    def to_bytes(self):
        data = struct.pack("<HHHHIHHI", self.x0, self.y0, self.width, self.height,
                           self.blink_threshold, self.min_points, self.min_rows, self.pivot_floor)
        data += struct.pack("<12I", *self.coefficients)
        return data + bytes(4)

    @classmethod
    def from_bytes(cls, data):
        x0, y0, width, height, blink, points, rows, floor = struct.unpack("<HHHHIHHI", bytes(data[:20]))
        coefficients = list(struct.unpack("<12I", bytes(data[20:68])))
        return cls(x0 & 0x3FF, y0 & 0x1FF, width & 0x3FF, height & 0x1FF, blink & 0x3FFFF,
                   points, rows, floor, coefficients)

    def window_legal(self):
        return (self.width % 16 == 0 and 16 <= self.width <= 512 and self.height % 8 == 0
                and 8 <= self.height <= 400 and self.x0 + self.width <= 1024
                and self.y0 + self.height <= 512)

    def copy(self):
        return replace(self, coefficients=list(self.coefficients))


def packet_words(kind, address, payload, checksum_error=0, count=None):
    header = [kind, address >> 8, address & 0xFF, len(payload) >> 8, len(payload) & 0xFF]
    count = len(payload) if count is None else count
    closing_sum = (-(sum(header) + sum(payload)) + checksum_error) & 0xFF
    words = [(TAG_HEADER << 8) | b for b in header]
    words += [(TAG_PAYLOAD << 8) | b for b in payload]
    words += [(TAG_CLOSING << 8) | (count >> 8), (TAG_CLOSING << 8) | (count & 0xFF),
              (TAG_CLOSING << 8) | closing_sum]
    return words


def weight_packet(store, first, count, **kwargs):
    payload = bytes(np.asarray(store[first:first + count], dtype=np.uint8).ravel())
    return packet_words(TYPE_WEIGHTS, first, payload, **kwargs)


def settings_packet(settings, **kwargs):
    return packet_words(TYPE_SETTINGS, 0, settings.to_bytes(), **kwargs)


class ConfigDecoder:
    def __init__(self, store):
        self.store = store
        self.writes = []
        self.reset()

    def reset(self):
        self.state = "idle"
        self.weights_valid = False
        self.pointer = 0
        self.settings = Settings()
        self.settings_valid = True

    def fail(self):
        if self.state in ("header", "payload", "closing") and self.kind == TYPE_WEIGHTS:
            self.pointer = 0
        self.state = "failed"

    def cut(self):
        if self.state in ("header", "payload", "closing"):
            self.fail()
        else:
            self.state = "idle"

    def start(self, byte):
        self.state = "header"
        self.header = [byte]
        self.kind = byte
        self.payload_count = 0
        self.checksum = byte
        self.word_bytes = []

    def check_header(self):
        _, high, low, length_high, length_low = self.header
        self.address = (high << 8) | low
        self.length = (length_high << 8) | length_low
        if self.kind == TYPE_WEIGHTS:
            legal = (self.length > 0 and self.length % WORD_BYTES == 0
                     and self.address + self.length // WORD_BYTES <= WEIGHT_WORDS)
        elif self.kind == TYPE_SETTINGS:
            legal = self.address == 0 and self.length == SETTINGS_BYTES
        else:
            legal = False
        if legal:
            self.state = "payload"
        else:
            self.fail()

    def payload(self, byte, time):
        if self.payload_count >= self.length:
            self.fail()
            return
        index = self.payload_count
        self.payload_count += 1
        self.checksum += byte
        if self.kind == TYPE_SETTINGS:
            data = bytearray(self.settings.to_bytes())
            data[index] = byte
            self.settings = Settings.from_bytes(data)
            self.raw_settings = data
            self.settings_valid = False
        else:
            self.word_bytes.append(byte)
            if len(self.word_bytes) == WORD_BYTES:
                word = self.address + index // WORD_BYTES
                self.store[word] = self.word_bytes
                self.writes.append((time, word, self.store[word].copy()))
                self.word_bytes = []
                self.weights_valid = False

    def close(self):
        count, closing_sum = self.closing[0] << 8 | self.closing[1], self.closing[2]
        good = (self.payload_count == self.length and count == self.length
                and (self.checksum + closing_sum) & 0xFF == 0)
        if self.kind == TYPE_SETTINGS and good and not self.settings.window_legal():
            good = False
        if not good:
            self.fail()
            return
        self.state = "idle"
        if self.kind == TYPE_SETTINGS:
            self.settings_valid = True
        else:
            words = self.length // WORD_BYTES
            if self.address == self.pointer:
                self.pointer += words
            elif self.address == 0:
                self.pointer = words
            else:
                self.pointer = 0
            if self.pointer >= WEIGHT_WORDS:
                self.weights_valid = True

    def word(self, data, time):
        tag, byte = data >> 8, data & 0xFF
        in_packet = self.state in ("header", "payload", "closing")
        if tag == TAG_RESERVED:
            if in_packet:
                self.fail()
        elif tag == TAG_HEADER:
            if not in_packet:
                self.start(byte)
            elif self.state == "header":
                self.header.append(byte)
                self.checksum += byte
                if len(self.header) == 5:
                    self.check_header()
            else:
                self.fail()
                self.start(byte)
        elif tag == TAG_PAYLOAD:
            if self.state == "payload":
                self.payload(byte, time)
            elif in_packet:
                self.fail()
        else:
            if self.state == "payload":
                self.state = "closing"
                self.closing = [byte]
            elif self.state == "closing":
                self.closing.append(byte)
                if len(self.closing) == 3:
                    self.close()
            elif in_packet:
                self.fail()
