#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

# FLASH LAYOUT
# The specification, section Golden image and flash. The flash master refuses writes below the
# main slot, and the golden image reads the mark at its fixed address.
SECTOR = 0x10000
SLOT = 0x400000
MARK = 0x7F0000
FLASH = 0x1000000
MAGIC = 0x4B43564D
PAD = 256           # 0xFF bytes that ecpmulti puts ahead of each image


def sectors(length):
    return (length + SECTOR - 1) // SECTOR


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("multiboot", help="ecpmulti output: golden image at 0, main image at the slot")
    parser.add_argument("output", help="flash image with the valid mark of the main image")
    parser.add_argument("--segments", help="write each image without its padding here, for ecpunpack")
    args = parser.parse_args()

    data = bytearray(open(args.multiboot, "rb").read())
    errors = []

    # IMAGE EXTENTS
    golden = data[:SLOT].rstrip(b"\xff")
    main_image = data[SLOT:]
    if not golden:
        errors.append("no golden image below the main slot")
    if len(main_image) == 0:
        errors.append("no main image at the slot")
    if SLOT + len(main_image) > MARK:
        errors.append(f"main image ends at {SLOT + len(main_image):#x}, past the mark sector {MARK:#x}")

    # VALID MARK
    # The length and CRC-32 cover the slot from its first byte, padding included, as the golden
    # image reads it.
    length = len(main_image)
    crc = zlib.crc32(bytes(main_image)) & 0xFFFFFFFF
    data += b"\xff" * (MARK - len(data))
    data += struct.pack(">III", MAGIC, length, crc)
    if len(data) > FLASH:
        errors.append("image larger than the flash")

    print(f"{'Region':<12} {'Start':>10} {'Bytes':>10} {'Sectors':>8} {'Room':>8}")
    print(f"{'golden':<12} {0:#010x} {len(golden):>10} {sectors(len(golden)):>8} {SLOT // SECTOR:>8}")
    print(f"{'main slot':<12} {SLOT:#010x} {length:>10} {sectors(length):>8} {(MARK - SLOT) // SECTOR:>8}")
    print(f"{'valid mark':<12} {MARK:#010x} {12:>10} {1:>8} {1:>8}")
    print(f"mark: magic {MAGIC:#010x}, length {length}, CRC-32 {crc:#010x}")

    for error in errors:
        print("flash image: " + error)
    if errors:
        return 1
    open(args.output, "wb").write(data)
    if args.segments:
        open(f"{args.segments}/segment-golden.bit", "wb").write(bytes(golden[PAD:]))
        open(f"{args.segments}/segment-main.bit", "wb").write(bytes(main_image[PAD:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
