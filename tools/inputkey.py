#!/usr/bin/env python3
"""Write a content key of a stage's inputs, touching the file only when it changes."""

import argparse
import glob
import hashlib
import os
import shlex
import sys


def filelist_entries(path, seen):
    """Files named by a simulator-style file list, nested lists included."""
    if path in seen:
        return []
    seen.add(path)
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for line in text.splitlines():
        line = line.split("//")[0].split("#")[0]
        tokens.extend(shlex.split(line))
    files = [path]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("-f", "-F"):
            index += 1
            nested = tokens[index]
            if token == "-F":
                nested = os.path.join(os.path.dirname(path), nested)
            files.extend(filelist_entries(nested, seen))
        elif token.startswith("+incdir+"):
            for folder in token[len("+incdir+"):].split("+"):
                files.extend(sorted(glob.glob(os.path.join(folder, "*.sv*"))))
        elif token in ("-I", "-D", "-U", "-y", "-v"):
            index += 1
            if token in ("-y", "-v"):
                files.append(tokens[index])
        elif token.startswith(("-", "+")):
            pass
        else:
            files.append(token)
        index += 1
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", help="key file to write")
    parser.add_argument("--text", action="append", default=[], help="setting that belongs to the key")
    parser.add_argument("--files", nargs="*", default=[], help="input files")
    parser.add_argument("--filelist", action="append", default=[], help="file list whose files are inputs")
    args = parser.parse_args()

    files = list(args.files)
    try:
        for filelist in args.filelist:
            files.extend(filelist_entries(filelist, set()))
        digest = hashlib.sha256()
        for text in args.text:
            digest.update(b"text\0" + text.encode() + b"\0")
        for path in files:
            with open(path, "rb") as handle:
                content = handle.read()
            digest.update(b"file\0" + path.encode() + b"\0" + hashlib.sha256(content).digest())
    except (OSError, ValueError, IndexError) as error:
        print(f"inputkey: {error}", file=sys.stderr)
        return 1

    key = digest.hexdigest() + "\n"
    try:
        with open(args.key) as handle:
            if handle.read() == key:
                return 0
    except OSError:
        pass
    os.makedirs(os.path.dirname(args.key) or ".", exist_ok=True)
    with open(args.key, "w") as handle:
        handle.write(key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
