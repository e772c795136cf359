#!/usr/bin/env python3
# ============================================================================
# manifest.py : sizes, hashes and commit of the hand-off files
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--grade", required=True, help="the clock grade of the package, such as '1 GHz'")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
        rows = []
        for path in args.files:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing file {path}")
            size = os.path.getsize(path)
            if size == 0:
                raise RuntimeError(f"empty file {path}")
            rows.append((os.path.basename(path), size, sha256(path)))
    except (OSError, RuntimeError) as error:
        print(f"FAIL manifest: {error}")
        return 1

    names = [name for name, _, _ in rows]
    if len(set(names)) != len(names):
        print("FAIL manifest: two files of one name")
        return 1

    state = f"modified ({len(changed)} tracked files changed: {', '.join(changed)})" if changed else "clean"
    temporary = args.out + ".tmp"
    with open(temporary, "w") as out:
        out.write("# Hand-off files of pme\n")
        out.write(f"release {args.release}\n")
        out.write(f"grade {args.grade}\n")
        out.write(f"commit {commit}\n")
        out.write(f"checkout {state}\n\n")
        out.write(f"{'file':24s} {'bytes':>12s}  sha256\n")
        for name, size, digest in rows:
            out.write(f"{name:24s} {size:12d}  {digest}\n")
    os.replace(temporary, args.out)
    print(f"pass manifest: release {args.release}, grade {args.grade}, {len(rows)} files, commit {commit[:12]}, checkout {'modified' if changed else 'clean'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
