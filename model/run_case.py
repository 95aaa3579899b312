import sys

from case_files import CASES, read_case
from osem_model import Engine
from stream_rules import full_rate_violations, phases


def main(name):
    case = read_case(name)
    meta = case["meta"]
    beats = case["beats"]
    engine = Engine()
    engine.count_scale = meta[1]
    engine.load(case["image_in"])
    engine.run(beats)
    engine.finish()
    image_out = engine.unload()

    print("case %s, k = %d" % (name, meta[1]))
    print("  phase  kind             beats  entries  entries/beat")
    for number, (start, end, phase, first) in enumerate(phases(beats)):
        entries = sum(1 for beat in beats[start:end] for lane in range(4)
                      if (beat.entry(lane) >> 28) & 1)
        kind = ("backprojection" if phase else "forward") + (" *" if first else "")
        print("  %5d  %-16s %5d  %7d  %12.2f" % (number, kind, end - start, entries,
                                                 entries / (end - start)))
    print("  (* first phase of a subset)")
    for key in sorted(engine.stats):
        if engine.stats[key]:
            print("  %-28s %d" % (key, engine.stats[key]))
    violations = full_rate_violations(beats)
    print("  full-rate rule: %s" % ("kept" if not violations else
                                    "broken %d times, first: %s" % (len(violations), violations[0])))

    changed = sum(a != b for a, b in zip(case["image_in"], image_out))
    checks = [
        ("beats", meta[0], len(beats)),
        ("ERROR_COUNT", meta[2], engine.error_count),
        ("SUBSET_COUNT", meta[3], engine.subset_count),
        ("phases", meta[4], len(phases(beats))),
        ("unload words differing", 0, sum(a != b for a, b in zip(case["image_out"], image_out))),
    ]
    print("  image words changed by the stream: %d of 1024" % changed)
    failed = False
    for label, expected, found in checks:
        mark = "ok" if expected == found else "MISMATCH"
        failed |= expected != found
        print("  %-24s expected %6d  model %6d  %s" % (label, expected, found, mark))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        names = sorted(path.name for path in CASES.iterdir() if path.is_dir())
        sys.exit("usage: run_case.py NAME (one of %s)" % ", ".join(names))
    sys.exit(main(sys.argv[1]))
