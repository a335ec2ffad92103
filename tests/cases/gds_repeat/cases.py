import math
import os
import struct
import sys

# written at test time, since no GDS is committed
NONE, INT16, INT32, REAL8, ASCII = 0, 2, 3, 5, 6


def real8(value):
    if value == 0:
        return bytes(8)
    exponent = math.ceil(math.log(abs(value), 16))
    mantissa = int(abs(value) / 16.0 ** (exponent - 14))
    if mantissa >= 1 << 56:
        mantissa >>= 4
        exponent += 1
    return struct.pack(">Q", (0x80 if value < 0 else 0) << 56 | (exponent + 64) << 56 | mantissa)


def record(kind, datatype, payload=b""):
    if datatype == INT16:
        payload = struct.pack(f">{len(payload)}h", *payload)
    elif datatype == INT32:
        payload = struct.pack(f">{len(payload)}i", *payload)
    elif datatype == REAL8:
        payload = b"".join(real8(value) for value in payload)
    elif datatype == ASCII:
        payload = payload.encode() + (b"\0" if len(payload) % 2 else b"")
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def library(stamp, name="LIB", order=("A", "B", "TOP"), box_right=100, net="n1"):
    time = list(stamp) * 2
    cells = {
        "A": [record(0x08, NONE), record(0x0D, INT16, [1]), record(0x0E, INT16, [0]),
              record(0x10, INT32, [0, 0, box_right, 0, box_right, 50, 0, 50, 0, 0]),
              record(0x2B, INT16, [1]), record(0x2C, ASCII, net), record(0x11, NONE)],
        "B": [record(0x09, NONE), record(0x0D, INT16, [2]), record(0x0E, INT16, [0]), record(0x0F, INT32, [20]),
              record(0x10, INT32, [0, 0, 200, 0]), record(0x11, NONE)],
        "TOP": [record(0x0A, NONE), record(0x12, ASCII, "A"), record(0x10, INT32, [0, 0]), record(0x11, NONE),
                record(0x0A, NONE), record(0x12, ASCII, "B"), record(0x10, INT32, [0, 500]), record(0x11, NONE)],
    }
    data = record(0x00, INT16, [600]) + record(0x01, INT16, time) + record(0x02, ASCII, name)
    data += record(0x03, REAL8, [0.001, 1e-9])
    for cell in order:
        data += record(0x05, INT16, time) + record(0x06, ASCII, cell) + b"".join(cells[cell]) + record(0x07, NONE)
    return data + record(0x04, NONE)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    cases = {
        "first.gds": library((2026, 12, 23, 14, 12, 0)),
        "later.gds": library((2026, 12, 23, 19, 26, 18)),
        "changed.gds": library((2026, 12, 23, 19, 26, 18), name="OTHER", order=("B", "A", "TOP"),
                               box_right=104, net="n2"),
    }
    # cut inside the XY record of structure A
    cases["truncated.gds"] = cases["first.gds"][:130]
    for name, data in cases.items():
        with open(os.path.join(folder, name), "wb") as out:
            out.write(data)


if __name__ == "__main__":
    main()
