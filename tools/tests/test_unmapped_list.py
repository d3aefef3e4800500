# The unmapped addresses that Host protocol lists against those the register map leaves free
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from lawu import formats  # noqa: E402

# Regions with a unit behind them; 0x3000 and up is NO_UNIT as a whole
REGIONS = [(0x0000, 0x0FFF), (0x1000, 0x1FFF), (0x2000, 0x2FFF)]
LEAD = "Every address inside a region that the register\nmap does not name is answered NO_UNIT, for reads and writes alike:"


def free_ranges(registers):
    used = set()
    for register in registers.values():
        used.update(range(register["addr"], register["addr"] + register["count"]))
    ranges = []
    for low, high in REGIONS:
        address = low
        while address <= high:
            if address in used:
                address += 1
                continue
            end = address
            while end + 1 <= high and end + 1 not in used:
                end += 1
            ranges.append((address, end))
            address = end + 1
    return ranges


def listed_ranges(text):
    start = text.index(LEAD) + len(LEAD)
    sentence = text[start:text.index(". Fields", start)]
    ranges = []
    for low, high in re.findall(r"0x([0-9A-F]{4})(?:\s+to\s+0x([0-9A-F]{4}))?", sentence):
        ranges.append((int(low, 16), int(high or low, 16)))
    if not ranges:
        raise AssertionError("no address read from the unmapped list")
    return ranges


def test_unmapped_list_matches_register_map():
    text = (ROOT / "doc" / "host_protocol.rst").read_text()
    assert listed_ranges(text) == free_ranges(formats.REGISTERS)


def test_unmapped_list_check_fails_on_a_stale_list():
    # The list as it stood before the jitter bins, the lock and ring registers were mapped
    stale = LEAD + " 0x000B, 0x1218 to 0x121F, 0x122A to 0x122F, 0x123D to 0x13FF. Fields"
    assert listed_ranges(stale) != free_ranges(formats.REGISTERS)
