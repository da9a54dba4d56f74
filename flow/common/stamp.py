# ============================================================================
# stamp.py
# Content stamp of a stage's inputs
# ============================================================================

# The stamp is rewritten only when the hash changes, so make reruns a stage
# for changed content and never for a touched file.

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--value", action="append", default=[],
                        help="NAME=VALUE setting that the stage reads")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for name in args.files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} does not exist")
        with open(name, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        digest.update(f"{name} {content}\n".encode())
    for value in args.value:
        digest.update(f"{' '.join(value.split())}\n".encode())
    text = digest.hexdigest() + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
