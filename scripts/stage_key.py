import argparse
import hashlib
import os
import re
import sys

HASH_LINE = re.compile(r"^([0-9a-f]{64})  (.*)$")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_entries(content):
    entries = {}
    for line in content.splitlines():
        match = HASH_LINE.match(line)
        if match:
            entries[match.group(2)] = match.group(1)
        else:
            name, _, value = line.partition("=")
            entries[name] = value
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--input", nargs="+", action="extend", default=[], metavar="FILE")
    parser.add_argument("--text", nargs="+", action="extend", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()
    stage = os.path.basename(args.key).removesuffix(".key")

    # NEW KEY
    lines = []
    for path in args.input:
        if not os.path.isfile(path):
            print(f"stage {stage}: no input file {path}", file=sys.stderr)
            return 1
        lines.append(f"{file_hash(path)}  {path}")
    for text in args.text:
        if "=" not in text:
            print(f"stage {stage}: text '{text}' is not NAME=VALUE", file=sys.stderr)
            return 1
        lines.append(text)
    content = "".join(line + "\n" for line in lines)

    # COMPARISON
    if not os.path.exists(args.key):
        outcome = "new"
    else:
        with open(args.key) as handle:
            old_content = handle.read()
        if old_content == content:
            print(f"stage {stage}: unchanged")
            return 0
        old = read_entries(old_content)
        new = read_entries(content)
        changed = [name for name in new if old.get(name) != new[name]]
        changed += [name for name in old if name not in new]
        outcome = "redone for " + (", ".join(changed) if changed else "the order of its inputs")

    # The key is replaced whole, so that a stop part way leaves the old one.
    os.makedirs(os.path.dirname(args.key) or ".", exist_ok=True)
    with open(args.key + ".new", "w") as handle:
        handle.write(content)
    os.replace(args.key + ".new", args.key)
    print(f"stage {stage}: {outcome}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
