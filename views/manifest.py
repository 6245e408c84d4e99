#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("entries", nargs="+", help="TARGET=FILE")
    arguments = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except RuntimeError as error:
        print(f"manifest: FAIL {error}")
        return 1

    rows = []
    for entry in arguments.entries:
        target, _, name = entry.partition("=")
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: FAIL {path} is missing or empty")
            return 1
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        rows.append((path.name, str(path.stat().st_size), digest[:16], f"make {target}"))

    lines = [f"commit {commit}"]
    if changed:
        lines.append(f"tree dirty: {len(changed)} files differ from the commit or are untracked")
        lines += [f"  {line}" for line in changed]
    else:
        lines.append("tree clean")
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines.append("")
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in [("file", "bytes", "sha256", "made by")] + rows]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files at {commit[:7]}{' (tree dirty)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
