import gzip
import os
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;')


def plain(name):
    """An instance name without Verilog or DEF escapes."""
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\\(.)', r'\1', name)


def escaped(name):
    """A name as a Verilog escaped identifier where it needs one."""
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def read(path, top):
    """Ports of module top as {name: (direction, width)}, and its instances as [(cell, name)]."""
    ports = {}
    instances = []
    module = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ['module']:
                module = words[1].split('(')[0]
                continue
            if module != top:
                continue
            port = PORT.match(line)
            if port:
                width = int(port.group(2)) - int(port.group(3)) + 1 if port.group(2) else 1
                ports[port.group(4)] = (port.group(1), width)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                instances.append((match.group(1), plain(match.group(2))))
    return ports, instances


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def liberty_files():
    """The slow-corner Liberty files of the flow (LIB_FILES), or an error text."""
    files = os.environ.get('LIB_FILES', '').split()
    if not files:
        return None, 'LIB_FILES is not set (the Makefile exports it)'
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        return None, 'no Liberty file %s' % missing[0]
    return files, None


def verdict(name, ok, detail):
    print('CHECK %s %s %s' % ('PASS' if ok else 'FAIL', name, detail))
    sys.exit(0 if ok else 1)


def def_components(path):
    """Instances of a DEF as [(name, master)]; an error text if the section does not add up."""
    components = []
    declared = None
    inside = False
    ended = False
    with open(path) as text:
        for line in text:
            words = line.split()
            ended = ended or words[:2] == ['END', 'DESIGN']
            if words[:1] == ['COMPONENTS']:
                declared = int(words[1])
                inside = True
            elif words[:2] == ['END', 'COMPONENTS']:
                inside = False
            elif inside and words[:1] == ['-']:
                if len(words) < 3:
                    return None, '%s: unparsed component line %r' % (path, line.strip())
                components.append((plain(words[1]), words[2]))
    if declared is None:
        return None, '%s has no COMPONENTS section' % path
    if not ended:
        return None, '%s stops before END DESIGN' % path
    if declared != len(components):
        return None, '%s declares %d components, %d read' % (path, declared, len(components))
    return components, None


def lef_macros(paths):
    """Macro -> (class, width, height) from LEF files."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.replace(';', ' ').split()
                if words[:1] == ['MACRO']:
                    name = words[1]
                    macros[name] = ['', 0.0, 0.0]
                elif name and words[:1] == ['CLASS']:
                    macros[name][0] = ' '.join(words[1:])
                elif name and words[:1] == ['SIZE'] and len(words) >= 4:
                    macros[name][1:] = [float(words[1]), float(words[3])]
                elif words[:2] == ['END', name]:
                    name = None
    return {name: tuple(value) for name, value in macros.items()}
