#!/usr/bin/env python3
# usage: rename_modules.py PREFIX OUTPUT_DIR FILE...
# copies the files with every module, package and interface that they define renamed

import pathlib
import re
import sys


def main():
    prefix, output, files = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
    texts = {name: pathlib.Path(name).read_text() for name in files}

    definition = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.MULTILINE)
    names = sorted({found for text in texts.values() for found in definition.findall(text)}, key=len, reverse=True)
    if not names:
        sys.exit("rename_modules.py: no module found")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")

    output.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (output / pathlib.Path(name).name).write_text(pattern.sub(prefix + r"\1", text))
    print(f"{len(names)} modules and packages renamed with {prefix} in {len(files)} files")


if __name__ == "__main__":
    main()
