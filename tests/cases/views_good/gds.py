import struct
import sys


def record(kind, data=b""):
    return struct.pack(">HH", len(data) + 4, kind) + data


def name(text):
    data = text.encode()
    return data + b"\0" * (len(data) % 2)


# the smallest stream that holds one empty structure named after the design
stream = (record(0x0002, struct.pack(">h", 600)) + record(0x0102, struct.pack(">12h", *[0] * 12)) +
          record(0x0206, name("views_good")) + record(0x0305, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54")) +
          record(0x0502, struct.pack(">12h", *[0] * 12)) + record(0x0606, name("blackbuck_cmd")) +
          record(0x0700) + record(0x0400))
with open(sys.argv[1], "wb") as out:
    out.write(stream)
