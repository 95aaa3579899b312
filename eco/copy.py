# eco/copy.py SERIES DESTINATION: the sources with the patches of SERIES applied
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SOURCES = ["rtl", "tb", "tests", "model", "design.json"]
FOLDERS = ("rtl", "tb", "tests", "model")


def relocate(path, destination):
    inside = path in FOLDERS or path.startswith(tuple(folder + "/" for folder in FOLDERS))
    return f"{destination}/{path}" if inside else path


def relocate_design(text, destination):
    design = json.loads(text)
    design["files"] = [relocate(path, destination) for path in design["files"]]
    design["inc"] = [relocate(path, destination) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [relocate(path, destination) for path in bench[key]]
    design["model"] = relocate(design["model"], destination)
    return json.dumps(design, indent=2) + "\n"


def main():
    series, destination = Path(sys.argv[1]), sys.argv[2].rstrip("/")
    patches = [series.parent / line.strip() for line in series.read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for name in SOURCES:
            source = Path(name)
            if source.is_dir():
                shutil.copytree(source, scratch / name)
            else:
                shutil.copy2(source, scratch / name)
        for patch in patches:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(scratch), "-i", str(patch.resolve())],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"eco copy: {patch} does not apply\n{result.stdout}{result.stderr}")
        rejects = list(scratch.rglob("*.rej")) + list(scratch.rglob("*.orig"))
        if rejects:
            sys.exit(f"eco copy: patch left {rejects[0]}")

        design = scratch / "design.json"
        design.write_text(relocate_design(design.read_text(), destination))
        files = scratch / "rtl" / "files.f"
        lines = [relocate(line, destination) if line.strip() else line for line in files.read_text().splitlines()]
        files.write_text("\n".join(lines) + "\n")

        # only changed files are written, so that content, not dates, keys the stages after
        target = Path(destination)
        target.mkdir(parents=True, exist_ok=True)
        wanted = set()
        for path in scratch.rglob("*"):
            if path.is_dir():
                continue
            relative = path.relative_to(scratch)
            wanted.add(relative)
            copy = target / relative
            if copy.exists() and filecmp.cmp(path, copy, shallow=False):
                continue
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, copy)
        for path in list(target.rglob("*")):
            if path.is_file() and path.relative_to(target) not in wanted:
                path.unlink()


if __name__ == "__main__":
    main()
