# ==============================================================================
#  compare_views.py         views of two builds compared
# ==============================================================================

"""Compare the views of two builds.

    python3 scripts/compare_views.py VIEWS_A VIEWS_B

The abstract (LEF), the three timing models (Liberty), the pin table and the
cell report must be equal byte for byte. The GDS, the netlists, the SPEF files
and the hand-off SDC files are compared on content: the GDS with the dates of
its library and structure records set to zero, the SPEF without its *DATE
line, the SDC files without comment lines. Prints one row a file and exits 1
if any file differs or is missing in either folder.
"""

import hashlib
import os
import struct
import sys

DESIGN = "rda_ctb"
EXACT = [f"{DESIGN}.lef",
         f"{DESIGN}_slow_1p08V_125C.lib", f"{DESIGN}_typ_1p20V_25C.lib", f"{DESIGN}_fast_1p32V_m40C.lib",
         f"{DESIGN}_pins.rst", f"{DESIGN}_pins.csv", "cell_list_report.txt"]
CONTENT = [f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}_physical.v",
           f"{DESIGN}_slow.spef", f"{DESIGN}_typ.spef", f"{DESIGN}_fast.spef",
           f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc", f"{DESIGN}_capture.sdc"]

BGNLIB, BGNSTR = 0x0102, 0x0502


def gds_content(path):
    """The GDS stream with the twelve date words of BGNLIB and BGNSTR zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        data = f.read()
    pos = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise SystemExit(f"compare_views: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise SystemExit(f"compare_views: {path} has a bad record at byte {pos}")
        record = data[pos:pos + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        pos += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    return digest.hexdigest()


def text_content(path, drop):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for line in f:
            if not drop(line):
                digest.update(line)
    return digest.hexdigest()


def content(path):
    name = os.path.basename(path)
    if name.endswith(".gds"):
        return gds_content(path)
    if name.endswith(".spef"):
        return text_content(path, lambda line: line.startswith(b"*DATE"))
    if name.endswith(".sdc"):
        return text_content(path, lambda line: line.lstrip().startswith(b"#"))
    return text_content(path, lambda line: False)


def exact(path):
    with open(path, "rb") as f:
        return hashlib.sha256(f.read()).hexdigest()


def main(dir_a, dir_b):
    differ = 0
    for names, how, measure in ((EXACT, "exact", exact), (CONTENT, "content", content)):
        for name in names:
            paths = [os.path.join(d, name) for d in (dir_a, dir_b)]
            missing = [p for p in paths if not os.path.isfile(p)]
            if missing:
                print(f"{name:32s} {how:8s} MISSING {' '.join(missing)}")
                differ += 1
                continue
            a, b = measure(paths[0]), measure(paths[1])
            same = a == b
            differ += not same
            print(f"{name:32s} {how:8s} {a[:16]} {b[:16]} {'equal' if same else 'DIFFERENT'}")
    print("compare_views: " + ("all views equal" if differ == 0 else f"{differ} files differ"))
    return 1 if differ else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
