#!/usr/bin/env python3
"""Writes the design description of the patched copy: the RTL, model and testbench paths of
design.json moved under the copy's folder.

usage: design.py DESIGN_JSON COPY_FOLDER OUT_JSON
"""

import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    if path.split('/')[0] in ('rtl', 'model', 'tb'):
        return f'{folder}/{path}'
    return path


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['inc'] = [moved(path) for path in design['bench']['inc']]
design['model'] = moved(design['model'])
for macro in design['macros']:
    macro['model'] = [moved(path) for path in macro['model']]
with open(target, 'w') as out:
    json.dump(design, out, indent=2)
    out.write('\n')
