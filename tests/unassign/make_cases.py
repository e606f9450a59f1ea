# ------------------------------------------------------------------------------
# make_cases.py  Cases of the unassignment probe of the TPC unit
# ------------------------------------------------------------------------------
import argparse
import pathlib
import sys

from model import make_cases as mc
from model import rake_model as rm
from model.signal import Cell, Downlink, Path

CASE_ROOT = mc.CASE_ROOT / "unassign"
SHARED    = 5

# Sample of the ASSIGN write that takes finger 0 off, None to keep it
UNASSIGN = {
    "open":   4598,
    "kept":   None,
    "before": 4430,
}


def scenario(name, unassign):
    # Cell 0 is strong and sends down, cell 1 is weak and sends up, and both
    # are reliable. RLS_MAP puts them in one set. The single finger of cell 0
    # ends its first TPC symbol 96 samples before finger 1 opens the round
    # and its second one 160 samples after, so the probe's write lands
    # between that symbol and the opening.
    link = Downlink(128, tpc_first=16, tpc_length=2, data_seed=1212, tpc_bits={4: (0,), 5: (1,)})
    cells = {
        0: Cell(464, 208, 0, 7, 4, 8, 12, (Path(0, 0.60 + 0.25j),)),
        1: Cell(480, 48, 0, 9, 5, 8, 12, (Path(0, 0.20 - 0.15j),)),
    }
    fingers = [mc.Finger(0, 0, 0), mc.Finger(1, 1, 0)]
    case = mc.Scenario(f"unassign/{name}", cells, link, 5400, sigma=1024, seed=1013, t_ref=0, depth=160,
                       scale=(3, 7, 1), threshold=16, fingers=fingers, banks=0x03)
    unused = mc.UNUSED_SET
    case.setup = [rm.Write(0, rm.RLS_MAP, mc.link_set_word((SHARED, SHARED, unused, unused, unused, unused)))]
    if unassign is not None:
        case.timed = [rm.Write(unassign, rm.ASSIGN, 0b10), rm.Read(unassign + 4, rm.ASSIGN)]
    case.finals = mc.final_reads(5000, [0, 1])
    return case


def describe(name, result):
    """The model's command, and the command with every TPC symbol of finger 0 in the shared set."""
    receiver = result.notes["receiver"]
    if len(result.tpc) != 1:
        raise SystemExit(f"{name}: {len(result.tpc)} TPC commands, the case needs exactly one")
    _, down, _, latest, sums, reliable = result.tpc[0]
    if not (reliable[0] and reliable[1]):
        raise SystemExit(f"{name}: cells 0 and 1 must both be reliable at the round, flags {reliable}")
    shared = sums.get(SHARED, 0)
    added = sum(record.total for (epoch, _), record in receiver.fields.items()
                if epoch == 0 and not record.counted)
    kept = shared + added
    command = "down" if down else "up"
    print(f"{name:7s} command {command:4s} at sample {latest}, set {SHARED} sum {shared:+,d}; "
          f"finger 0 symbols outside the round {added:+,d}, with them {kept:+,d} "
          f"({'down' if kept > 0 else 'up'})")
    return down, kept > 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the cases of the unassignment probe.")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_ROOT)
    arguments = parser.parse_args(argv)
    for name, unassign in UNASSIGN.items():
        result = mc.build(scenario(name, unassign), mc.rtl_fingers())
        down, kept_down = describe(name, result)

        # The probe is only worth running while the symbols it leaves out flip the command
        if name == "open" and down == kept_down:
            raise SystemExit("open: the symbols of finger 0 do not change the command")
        mc.write_case(arguments.out / name, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
