#!/usr/bin/env python3
"""Write the manifest of one level's hand-off folder: each file's source run, the commit and its SHA-256."""

import argparse
import hashlib
import pathlib
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    result = subprocess.run(["git", "-C", str(root), *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def spef_body(path):
    """Digest of a SPEF file without its date line."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def expected_files(cell, stage, views_from, extraction):
    """{file name: source} of a complete hand-off."""
    database = f"{stage}.odb"
    files = {
        f"{cell}.gds": f"{stage}.gds, merged from {stage}.def ({database})",
        f"{cell}.lef": f"abstract written from {stage}.def ({database}){views_from}",
        f"{cell}.v": f"{stage}.v, written with {database}",
        f"{cell}_func.sdc": "constraints/ at the commit above",
        f"{cell}_shift.sdc": "constraints/ at the commit above",
    }
    for corner in CORNERS:
        files[f"{cell}_{corner}.lib"] = (f"timing view at the {corner} corner, written by OpenSTA from {stage}.v "
                                         f"and sign-off's extraction of the final DEF{views_from}")
        files[f"{cell}_{corner}.spef"] = f"sign-off's extraction of the final DEF, from {extraction}"
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=pathlib.Path, required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--name", required=True, help="the level or revision")
    parser.add_argument("--results", type=pathlib.Path, required=True, help="the layout run's results folder")
    parser.add_argument("--stage", required=True, help="the stage whose database the views come from")
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--views", type=pathlib.Path, help="the folder that the LEF and Liberty were copied from")
    parser.add_argument("--extraction", type=pathlib.Path, required=True,
                        help="the sign-off run's parasitics folder that the SPEF files were copied from")
    args = parser.parse_args()

    views_from = f", copied from {args.views}" if args.views else ""
    expected = expected_files(args.cell, args.stage, views_from, args.extraction)
    present = sorted(path.name for path in args.folder.iterdir() if path.is_file() and path.name != "MANIFEST.txt")
    failures = [f"missing {name}" for name in sorted(set(expected) - set(present))]
    failures += [f"unexpected {name}" for name in sorted(set(present) - set(expected))]
    if not (args.results / f"{args.stage}.odb").exists():
        failures.append(f"no {args.stage}.odb in {args.results}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    commit = git(args.root, "rev-parse", "--short", "HEAD").strip()
    changed = [line for line in git(args.root, "status", "--porcelain").splitlines() if line.strip()]
    constraints = [line for line in changed if "constraints/" in line]
    hashes = {name: sha256(args.folder / name) for name in present}
    spefs = {spef_body(args.folder / f"{args.cell}_{corner}.spef") for corner in CORNERS}

    lines = [f"Hand-off of {args.name}",
             "Written by scripts/handoff_manifest.py (make -f flow/efb_top/top.mk handoff).",
             f"Commit {commit}, " + ("clean tree." if not changed else
                                     f"tree not clean ({len(changed)} changed or new files"
                                     + (", constraints/ among them" if constraints else ", none in constraints/")
                                     + ")."),
             f"Layout run: {args.results}, stage database {args.stage}.odb.",
             ("The three SPEF files are one extraction: the kit has a single set of RC rules, "
              "so every corner reads the same parasitics (the files differ in their date lines only)." if len(spefs) == 1 else
              "The SPEF files differ between corners."),
             "", "sha256" + " " * 59 + "file and source"]
    for name in present:
        lines.append(f"{hashes[name]}  {name}")
        lines.append(f"{'':66}{expected[name]}")
    (args.folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"{args.name}: {len(present)} files in {args.folder / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
