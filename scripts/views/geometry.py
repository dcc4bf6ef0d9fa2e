# rectangles are (x0, y0, x1, y1) in database units


def merged(intervals):
    result = []
    for start, end in sorted(intervals):
        if result and start <= result[-1][1]:
            result[-1][1] = max(result[-1][1], end)
        elif start < end:
            result.append([start, end])
    return [tuple(interval) for interval in result]


def without(intervals, holes):
    result = []
    for start, end in intervals:
        for hole_start, hole_end in holes:
            if hole_end <= start or hole_start >= end:
                continue
            if hole_start > start:
                result.append((start, hole_start))
            start = max(start, hole_end)
        if start < end:
            result.append((start, end))
    return result


def slabs(region, cuts=()):
    """(y0, y1, x intervals) of the region less the cuts, band by band"""
    edges = sorted({y for rect in list(region) + list(cuts) for y in (rect[1], rect[3])})
    for y0, y1 in zip(edges, edges[1:]):
        inside = merged((r[0], r[2]) for r in region if r[1] <= y0 and r[3] >= y1)
        holes = merged((c[0], c[2]) for c in cuts if c[1] <= y0 and c[3] >= y1)
        yield y0, y1, without(inside, holes)


def difference(region, cuts):
    """the region less the cuts, as rectangles that bands with the same intervals are joined into"""
    rects, started, previous, last = [], {}, set(), None
    for y0, y1, intervals in slabs(region, cuts):
        current = set(intervals)
        for interval in previous - current:
            rects.append((interval[0], started.pop(interval), interval[1], y0))
        for interval in current - previous:
            started[interval] = y0
        previous, last = current, y1
    for interval in previous:
        rects.append((interval[0], started.pop(interval), interval[1], last))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def area(rects):
    return sum((y1 - y0) * sum(end - start for start, end in intervals) for y0, y1, intervals in slabs(rects))


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def outline(die, notch):
    """the die less a notch that holds one of its corners"""
    return difference([die], [notch])
