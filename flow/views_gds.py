import argparse
import struct
import sys

# GDSII record types
ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12


# Copies a GDS with structures renamed in their definition and in every reference to them.
# Records other than the names are copied byte for byte.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("renames", nargs="+", metavar="OLD=NEW")
    args = parser.parse_args()
    renames = {}
    for pair in args.renames:
        old, _, new = pair.partition("=")
        if not old or not new:
            sys.exit(f"VIEW FAIL rename {pair} is not OLD=NEW")
        renames[old.encode()] = new.encode()

    data = open(args.source, "rb").read()
    output = bytearray()
    defined = {old: 0 for old in renames}
    referenced = {old: 0 for old in renames}
    copied = 0
    position = 0
    while True:
        if position + 4 > len(data):
            sys.exit(f"VIEW FAIL {args.source} ends without ENDLIB")
        length, kind, data_type = struct.unpack_from(">HBB", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"VIEW FAIL {args.source}: bad record at byte {position}")
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b"\0")
            if kind == STRNAME and name in renames.values():
                sys.exit(f"VIEW FAIL {args.source} already has a structure {name.decode()}")
            if name in renames:
                (defined if kind == STRNAME else referenced)[name] += 1
                new = renames[name] + b"\0" * (len(renames[name]) % 2)
                output += data[copied:position]
                output += struct.pack(">HBB", 4 + len(new), kind, data_type) + new
                copied = position + length
        position += length
        if kind == ENDLIB:
            break
    output += data[copied:]

    for old, count in defined.items():
        if count != 1:
            sys.exit(f"VIEW FAIL {args.source} defines {old.decode()} {count} times")
    open(args.target, "wb").write(output)
    for old, new in renames.items():
        print(f"VIEW {args.target} names {old.decode()} {new.decode()}, with {referenced[old]} references")


main()
