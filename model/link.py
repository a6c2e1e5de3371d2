"""JESD204B link of the tile (L = 4, M = 8, F = 4, K = 32, no scrambling): transmitter and receiver."""

CHAR_K = 0xBC
CHAR_R = 0x1C
CHAR_A = 0x7C
CHAR_Q = 0x9C
CHAR_F = 0xFC

LANES = 4
FRAME_OCTETS = 4
MULTIFRAME_FRAMES = 32
ILAS_MULTIFRAMES = 4
ILAS_FRAMES = ILAS_MULTIFRAMES * MULTIFRAME_FRAMES

# DID, BID, LID, SCR and L-1, F-1, K-1, M-1 as sent after /Q/
CONFIG_OCTETS = [0x00, 0x00, None, 0x03, 0x03, 0x1F, 0x07]


def lane_octets(frame):
    """One frame of four carriers' (I, Q) samples -> four lanes of four data octets.

    Converters are numbered I0 to I3 then Q0 to Q3. Lane n carries converters 2n and
    2n + 1, each most significant octet first.
    """
    converters = [i & 0xFFFF for i, _ in frame] + [q & 0xFFFF for _, q in frame]
    lanes = []
    for lane in range(LANES):
        octets = []
        for converter in converters[2 * lane:2 * lane + 2]:
            octets += [converter >> 8, converter & 0xFF]
        lanes.append(octets)
    return lanes


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def frame_samples(lanes):
    """Four lanes of four octets -> one frame of four carriers' (I, Q) samples."""
    converters = []
    for octets in lanes:
        converters.append(signed16((octets[0] << 8) | octets[1]))
        converters.append(signed16((octets[2] << 8) | octets[3]))
    return [(converters[c], converters[c + 4]) for c in range(4)]


def ilas(lane):
    """The four ILAS multiframes of one lane as (octet, control) pairs."""
    octets = []
    for multiframe in range(ILAS_MULTIFRAMES):
        for frame in range(MULTIFRAME_FRAMES):
            for position in range(FRAME_OCTETS):
                index = frame * FRAME_OCTETS + position
                octet, control = index & 0xFF, 0
                if frame == 0 and position == 0:
                    octet, control = CHAR_R, 1
                elif frame == MULTIFRAME_FRAMES - 1 and position == FRAME_OCTETS - 1:
                    octet, control = CHAR_A, 1
                elif multiframe == 1 and frame == 1 and position == 0:
                    octet, control = CHAR_Q, 1
                elif multiframe == 1 and 1 <= frame <= 2:
                    config = CONFIG_OCTETS[index - 5]
                    octet = lane if config is None else config
                octets.append((octet, control))
    return octets


def user_data(frames):
    """User-data frames of one lane (lists of four octets) with /F/ and /A/ replacement."""
    octets = []
    previous_last = None
    for index, frame in enumerate(frames):
        for octet in frame[:-1]:
            octets.append((octet, 0))
        last = frame[-1]
        if last == previous_last:
            end_of_multiframe = (ILAS_FRAMES + index) % MULTIFRAME_FRAMES == MULTIFRAME_FRAMES - 1
            octets.append((CHAR_A if end_of_multiframe else CHAR_F, 1))
        else:
            octets.append((last, 0))
        previous_last = last
    return octets


def transmit(samples, delays=(0, 0, 0, 0), sync_words=8, corrupt=()):
    """Frames of four carriers' samples -> four lanes of PHY words (data, control, valid).

    Each lane starts with /K/ for sync_words words plus its delay in octets, so a delay
    that is not a multiple of four puts the frame boundary off the PHY word boundary.
    corrupt lists (lane, user frame, octet, value, control) changes to the sent stream.
    """
    per_lane = [[] for _ in range(LANES)]
    for frame in samples:
        for lane, octets in enumerate(lane_octets(frame)):
            per_lane[lane].append(octets)
    lanes = []
    for lane in range(LANES):
        stream = [(CHAR_K, 1)] * (FRAME_OCTETS * sync_words + delays[lane])
        stream += ilas(lane)
        start = len(stream)
        stream += user_data(per_lane[lane])
        for corrupt_lane, frame, position, octet, control in corrupt:
            if corrupt_lane == lane:
                stream[start + FRAME_OCTETS * frame + position] = (octet, control)
        stream += [(CHAR_K, 1)] * (-len(stream) % FRAME_OCTETS)
        words = []
        for base in range(0, len(stream), FRAME_OCTETS):
            chunk = stream[base:base + FRAME_OCTETS]
            data = sum(octet << (8 * k) for k, (octet, _) in enumerate(chunk))
            control = sum(flag << k for k, (_, flag) in enumerate(chunk))
            words.append((data, control, 1))
        lanes.append(words)
    return lanes


def receive_lane(words):
    """PHY words of one lane -> user-data frames as (octets, alignment error, character errors).

    Follows the lane receiver: code-group sync on four /K/ words, frame boundary at the
    first /R/, ILAS of four multiframes, then /F/ and /A/ restored from the previous frame.
    """
    frames = []
    state = "search"
    k_run = 0
    invalid_run = 0
    octets = []
    position = 0
    previous_last = 0
    for data, control, valid in words:
        if not valid:
            invalid_run += 1
            k_run = 0
            if invalid_run == 4:
                state = "search"
            continue
        invalid = min(invalid_run, 3)
        invalid_run = 0
        word = [((data >> (8 * k)) & 0xFF, (control >> k) & 1) for k in range(FRAME_OCTETS)]
        all_k = all(pair == (CHAR_K, 1) for pair in word)
        k_run = k_run + 1 if all_k else 0
        if k_run >= 4:
            state = "cgs"
            continue
        if state == "cgs":
            r_positions = [k for k, pair in enumerate(word) if pair == (CHAR_R, 1)]
            if not r_positions:
                continue
            state = "frames"
            octets = word[r_positions[0]:]
            position = 0
        elif state == "frames":
            octets += word
        else:
            continue
        while len(octets) >= FRAME_OCTETS:
            frame, octets = octets[:FRAME_OCTETS], octets[FRAME_OCTETS:]
            if position >= ILAS_FRAMES:
                is_a = [pair == (CHAR_A, 1) for pair in frame]
                is_f = [pair == (CHAR_F, 1) for pair in frame]
                stray = sum(1 for k, (_, flag) in enumerate(frame) if flag and not is_a[k] and not is_f[k])
                end_of_multiframe = position % MULTIFRAME_FRAMES == MULTIFRAME_FRAMES - 1
                alignment_error = any(is_a[:3]) or any(is_f[:3]) or (is_a[3] and not end_of_multiframe)
                values = [octet for octet, _ in frame]
                if is_a[3] or is_f[3]:
                    values[3] = previous_last
                previous_last = values[3]
                frames.append((values, alignment_error, stray + invalid))
                invalid = 0
            position += 1
    return frames


def receive(lanes):
    """Four lanes of PHY words -> frames of samples released up to the first alignment error,
    and each lane's error count over the frames read, including the failing one."""
    per_lane = [receive_lane(words) for words in lanes]
    samples = []
    errors = [0] * LANES
    for index in range(min(len(frames) for frames in per_lane)):
        entries = [frames[index] for frames in per_lane]
        for lane, (_, alignment_error, stray) in enumerate(entries):
            errors[lane] = min(255, errors[lane] + stray + int(alignment_error))
        if any(alignment_error for _, alignment_error, _ in entries):
            break
        samples.append(frame_samples([values for values, _, _ in entries]))
    return samples, errors
