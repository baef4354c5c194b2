import os
import re
import subprocess

DUMP = r"""
source flow/settings/$env(LEVEL).tcl
foreach name [info globals] {
  if {![array exists ::$name] && ![string match tcl* $name] && $name ni {argv argv0 argc auto_path errorInfo errorCode}} {
    puts [list $name [set ::$name]]
  }
}
"""


def split(text):
    """Split a Tcl list into its elements."""
    items = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            items.append(text[i + 1:j - 1])
            i = j
        else:
            word = []
            while i < len(text) and not text[i].isspace():
                if text[i] == "\\" and i + 1 < len(text):
                    i += 1
                word.append(text[i])
                i += 1
            items.append("".join(word))
    return items


class Settings(dict):
    def number(self, name):
        return float(self[name])

    def words(self, name):
        return split(self[name])

    def pairs(self, name):
        items = split(self[name])
        return list(zip(items[0::2], items[1::2]))


def load(level=None):
    level = level or os.environ["LEVEL"]
    result = subprocess.run(["tclsh"], input=DUMP, text=True, capture_output=True,
                            env=dict(os.environ, LEVEL=level), check=True)
    items = split(result.stdout)
    return Settings(zip(items[0::2], items[1::2]))


def lef_obstructions(path, layer):
    """The OBS rectangles of one layer in a single-macro LEF, in microns."""
    with open(path) as stream:
        text = stream.read()
    start = text.find("\n  OBS\n")
    if start < 0:
        return []
    section = text[start:text.index("\n  END", start)]
    rects = []
    current = None
    for line in section.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            rects.append(tuple(float(value) for value in words[1:5]))
    return rects
