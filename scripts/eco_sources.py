#!/usr/bin/env python3
"""Copies the sources into a folder, applies there the patches that --patch names in their order, or release 1.1's
alone, and writes beside the folder a design.json whose source paths point into the copy."""
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(os.path.abspath(__file__)).parent.parent
PATCHES = ["eco/release-1.1.patch"]
COPIED = ("rtl", "tb", "model")


def wanted(relative):
    return "__pycache__" not in relative.parts and relative.suffix != ".pyc"


def inputs(patches):
    """The files the copy is made of, relative to the root, in a fixed order."""
    found = ["design.json", *patches]
    for folder in COPIED:
        for path in sorted((ROOT / folder).rglob("*")):
            relative = path.relative_to(ROOT)
            if path.is_file() and wanted(relative):
                found.append(relative.as_posix())
    return found


def apply_patches(folder, patches):
    """Applies each patch to the result of those before it; returns the files patched."""
    # Kept out of any enclosing repository, so that git applies the patch to this folder alone.
    environment = {key: value for key, value in os.environ.items() if not key.startswith("GIT_")}
    environment["GIT_CEILING_DIRECTORIES"] = str(folder.parent.resolve())
    patched = set()
    for patch in patches:
        for check in (["--check"], []):
            result = subprocess.run(["git", "apply", "--verbose", *check, str(ROOT / patch)], cwd=folder,
                                    env=environment, capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"eco_sources: {patch} does not apply cleanly:\n{result.stderr.strip()}")
        patched.update(line.split()[2] for line in result.stderr.splitlines() if line.startswith("Applied patch "))
    return sorted(patched)


def point_into_copy(value, prefix, copy):
    """Rewrites every string of the design that names a copied file."""
    if isinstance(value, dict):
        return {key: point_into_copy(item, prefix, copy) for key, item in value.items()}
    if isinstance(value, list):
        return [point_into_copy(item, prefix, copy) for item in value]
    if isinstance(value, str) and value.split("/")[0] in COPIED and "/" in value:
        if not (copy / value).exists():
            sys.exit(f"eco_sources: design.json names {value}, which is not in the sources")
        return f"{prefix}/{value}"
    return value


def write_if_changed(path, data, mode=None):
    if path.is_file() and path.read_bytes() == data:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(data)
    if mode is not None:
        path.chmod(mode)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="the copy's folder, such as build/eco1/src")
    parser.add_argument("--patch", action="append", dest="patches", metavar="PATCH",
                        help=f"a patch to apply, relative to the root, in the order given (default {PATCHES[0]})")
    parser.add_argument("--inputs", action="store_true", help="print the files the copy is made of, and stop")
    args = parser.parse_args()
    patches = args.patches or PATCHES
    for patch in patches:
        if not (ROOT / patch).is_file():
            sys.exit(f"eco_sources: no patch {patch}")
    if args.inputs:
        print("\n".join(inputs(patches)))
        return
    if not args.folder:
        parser.error("the copy's folder is missing")

    folder = pathlib.Path(os.path.abspath(args.folder))
    prefix = pathlib.PurePath(os.path.relpath(folder, ROOT)).as_posix()
    if prefix.startswith("..") or prefix.split("/")[0] in COPIED + ("eco",):
        sys.exit(f"eco_sources: {args.folder} must lie in the repository, outside the sources")
    folder.parent.mkdir(parents=True, exist_ok=True)

    # copy and patch in a fresh folder
    with tempfile.TemporaryDirectory(dir=folder.parent, prefix=".eco_sources.") as scratch:
        copy = pathlib.Path(scratch)
        for name in inputs(patches):
            if name not in patches:
                (copy / name).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(ROOT / name, copy / name)
        patched = apply_patches(copy, patches)

        # move changed files only, so that an unchanged source keeps its time
        written = 0
        present = {path.relative_to(copy) for path in copy.rglob("*") if path.is_file()}
        for relative in sorted(present):
            source = copy / relative
            written += write_if_changed(folder / relative, source.read_bytes(), source.stat().st_mode)
        removed = 0
        if folder.is_dir():
            for path in sorted(folder.rglob("*"), reverse=True):
                relative = path.relative_to(folder)
                if path.is_file() and relative not in present:
                    path.unlink()
                    removed += 1
                elif path.is_dir() and not any(path.iterdir()):
                    path.rmdir()

        design = json.loads((copy / "design.json").read_text())
        design = point_into_copy(design, prefix, copy)
    text = json.dumps(design, indent=2) + "\n"
    written_design = write_if_changed(folder.parent / "design.json", text.encode())

    print(f"eco_sources: {prefix}, {len(present)} files, {written} written, {removed} removed, "
          f"patched {' '.join(patched)}")
    print(f"eco_sources: {os.path.relpath(folder.parent / 'design.json', ROOT)} "
          f"{'written' if written_design else 'unchanged'}")


if __name__ == "__main__":
    main()
