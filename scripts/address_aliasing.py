#!/usr/bin/env python3
# ----------------------------------------------------------------------
# address_aliasing.py  wrong-address reads that the stored codes miss
# ----------------------------------------------------------------------

# The columns are read from the RTL. Each table counts, by the number of
# differing address bits, the reads of a word at another address that
# the decoder passes as clean or corrected, decoded as the RTL decodes.
#   python3 scripts/address_aliasing.py [--field-columns C0,...,C12]

import argparse
import re
import sys
from math import comb

ENTRY_RTL = "rtl/dir_entry_address.v"
REPLAY_RTL = "rtl/dir_replay.v"


def stop(message):
    print(f"address_aliasing: {message}", file=sys.stderr)
    sys.exit(2)


def read_columns(path, name):
    text = open(path).read()
    match = re.search(r"localparam\s+\[(\d+):0\]\s+" + name + r"\s*=\s*\{([^}]*)\}", text)
    if not match:
        stop(f"no localparam {name} in {path}")
    literals = re.findall(r"(\d+)'b([01]+)", match.group(2))
    widths = {int(width) for width, _ in literals}
    if len(widths) != 1 or len(literals) * widths.pop() != int(match.group(1)) + 1:
        stop(f"{name} in {path} is not a list of equal columns")
    # The list gives the highest address bit first
    return [int(bits, 2) for _, bits in reversed(literals)]


def weight(value):
    return bin(value).count("1")


# ----------------------------------------------------------------------
# Decoder, as dir_secded_dec
# ----------------------------------------------------------------------

class Code:
    def __init__(self, data_width, check_width, columns, field_columns=None, field_lsb=None):
        self.check_width = check_width
        self.columns = columns
        self.field_columns = field_columns
        self.positions = []
        position = 3
        while len(self.positions) < data_width:
            if position & (position - 1):
                self.positions.append(position)
            position += 1
        self.last = self.positions[-1]
        self.full = self.last >= (1 << check_width) - 1
        # Error positions: 0 is the overall parity bit, then the Hamming
        # positions of the check and data bits
        checks = [1 << index for index in range(check_width)]
        self.errors = [0] + sorted(checks + self.positions)
        self.field_bit = {}
        if field_columns is not None:
            for index, position in enumerate(self.positions):
                if index >= field_lsb:
                    self.field_bit[position] = 1 << (index - field_lsb)

    def sum_of(self, columns, difference):
        total = 0
        for index, column in enumerate(columns):
            if difference >> index & 1:
                total ^= column
        return total

    def missed(self, difference, error):
        """True when a word read with this address difference and this
        error (None, or a position) passes as clean or corrected"""
        hamming = self.sum_of(self.columns, difference)
        field = self.sum_of(self.field_columns, difference) if self.field_columns else 0
        if error is None:
            return hamming == 0 and field == 0
        hamming ^= error
        out_of_range = not self.full and hamming > self.last and hamming & (hamming - 1) != 0
        if out_of_range:
            return False
        # The corrector inverts the data bit at the syndrome, and the
        # field check then compares the corrected field.
        seen = self.field_bit.get(error, 0) ^ self.field_bit.get(hamming, 0)
        return field == seen

    def count(self):
        width = len(self.columns)
        clean = [0] * (width + 1)
        single = [0] * (width + 1)
        for difference in range(1, 1 << width):
            bits = weight(difference)
            clean[bits] += self.missed(difference, None)
            single[bits] += sum(self.missed(difference, error) for error in self.errors)
        return clean, single


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def share(missed, total):
    return f"{missed:,} of {total:,}"


def main():
    parser = argparse.ArgumentParser(description="Wrong-address reads that the stored codes miss")
    parser.add_argument("--field-columns",
                        help="columns of the directory's check field, address bit 0 first, "
                             "as 12-digit binary numbers separated by commas, instead of the RTL's")
    options = parser.parse_args()

    directory_columns = read_columns(ENTRY_RTL, "COLUMNS")
    field_columns = read_columns(ENTRY_RTL, "FIELD_COLUMNS")
    record_columns = read_columns(REPLAY_RTL, "RECORD_COLUMNS")
    status_columns = read_columns(REPLAY_RTL, "STATUS_COLUMNS")
    if options.field_columns:
        field_columns = [int(column, 2) for column in options.field_columns.split(",")]
    if len(directory_columns) != 13 or len(field_columns) != 13:
        stop("the directory address has 13 bits")

    directory = Code(57, 6, directory_columns, field_columns, 45)
    record = Code(39, 6, record_columns)
    status = Code(11, 4, status_columns)

    # Rule of the field's columns
    lightest = min(weight(column) for column in field_columns)
    nearest = min(weight(a ^ b) for index, a in enumerate(field_columns) for b in field_columns[:index])
    print(f"Check field columns: lightest weight {lightest}, smallest distance {nearest}")
    print()

    clean, single = directory.count()
    errors = len(directory.errors)
    rows = []
    for bits in range(1, 14):
        total = comb(13, bits)
        rows.append([bits, f"{total:,}", share(clean[bits], total), share(single[bits], total * errors)])
    rows.append(["all", "8,191", share(sum(clean), 8191), share(sum(single), 8191 * errors)])
    print("Directory, check bits and check field")
    print()
    print(table(["Differing bits", "Differences", "Missed, no error", "Missed, one error"], rows))
    print()

    record_clean, record_single = record.count()
    status_clean, status_single = status.count()
    record_bits = len(record_columns)
    status_bits = len(status_columns)
    rows = []
    for bits in range(2, max(record_bits, status_bits) + 1, 2):
        row = [bits]
        for clean_counts, width in ((record_clean, record_bits), (status_clean, status_bits)):
            row.append(share(clean_counts[bits], comb(width, bits)) if bits <= width else "-")
        rows.append(row)
    rows.append(["all",
                 f"{sum(record_clean)} of {(1 << record_bits) - 1}",
                 f"{sum(status_clean)} of {(1 << status_bits) - 1}"])
    print("Replay record and slot status, no error, epoch as an address bit")
    print()
    print(table(["Differing bits", "Replay record", "Slot status"], rows))
    print()

    rows = []
    for name, code, counts in (("replay record", record, record_single), ("slot status", status, status_single)):
        width = len(code.columns)
        rows.append([name, share(counts[1], width * len(code.errors))])
    print("Replay record and slot status, one differing bit and one error")
    print()
    print(table(["Store", "Missed"], rows))
    print()

    # Every read at an address one or two bits away, with at most one
    # error in the word, must be reported.
    failed = [bits for bits in (1, 2) if clean[bits] or single[bits]]
    if failed:
        for bits in failed:
            print(f"address_aliasing: FAIL {clean[bits] + single[bits]} directory reads at {bits} differing "
                  f"address bits pass the check field")
        sys.exit(1)
    print("address_aliasing: PASS every directory read at one or two differing address bits, "
          "with at most one error, is reported")


if __name__ == "__main__":
    main()
