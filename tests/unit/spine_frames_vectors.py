import dataclasses
import os
import random
import sys
from typing import NamedTuple

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.frame import Registers, run_frame  # noqa: E402
from model.records import PoseRecord, STATUS_NO_HYPOTHESIS  # noqa: E402
from model.scene import make_scene  # noqa: E402

# a recorded frame whose stop decision meets the lane loading of the next batch (R = 39)
RECORDED_HEADER = 0x00000000000000000F840D103A0E178F
RECORDED_MATCHES = """
    c0010f2300e23e308580019fc9c7e4e3 c008dc3962202ed988406a902253dcce 0010e039a2072ed18c4072202443d899
    0018b236e3252ec96502bece675f86f9 00217134fe78372965ffb1101abc0744 4028dd33021a32c13c000820132bf62e
    8031741dfe664530543fa1800a1c036f c038db1462274517d140735f8cb7ea61 4040ae1603424267df03fd007807897f
    0049142520c33d189f7fc5900b680150 80506d28e4d63490b77fd31017e80722 8059741e1e68450856ff2b4fad37e243
    80609c2563b338789242751fd5dfc6fe 8068bd2182df3c10697fc4d016cc079e 80713729bfe43bc8d8bfb28ffcc7f3fd
    80787935a48c2d594f849bc00fe38438 408135299ff23bc8d6bfb6b014d004f1 4088e21cc1fb4048357fca500f7c05ba
    c0912e36a01c3391727fbb201817f235 00990932a10434993dffbe9019bc05e3 40a1213c606c2fb1b3ffc180201ffb85
    80a8c52322b23b607cc00a0ffebbfcc5 c0b1433b7f993189acffbf4017c80500 c0b89519a3db3f48067f93afcaabef8e
    80c0f21c019641602e3fc8700d640533 80c90329a12d39c8d1caa8edb05f3942 00d0a42e237d3380fbffc7d015480829
    40d8ff1f61433fc858ffca700a780343 40e07411a4ac42d7a3c01f2f2b636567 00e9431f3f9a42805e003d9f4b3fd646
    40f0c013a2d24487c440a06f937fed21 00f8a610836f45779c802c8fde67fe86 8100911e43f43c583d3f179034d76a12
    c109302880133c28cabfb87010dc02b1 41110312012b480fb9c005a006bc0256 011943151f9948a7e5ff768f0ccfc9e6
    c1208d20c40c3aa85affc850173c07e3 c1293c3fffc62e91e13f89c060c3919d 8130b435a3192f9956ffca501b4c052a
    c13976255e5840d0ac3ed80f16b7aa3d 0140a33463832fb945fff21019780157 0148e32881f13940c17fbdf01acc03ec
    4150952203df3a286ac12fffbe57e2de 4158cd3cc2802c39ae83770043cb5016 4160a51983763ff0078525adf3ff76f9
    c168782c649432e0e1bff0c015a00403 4170b61b83103f5821c05dbfd583f4fc 4178983dc3cc29a9b33ff2d020640134
    4180a135038f2f494c8181700f17ca3d 01891c20008d408063c02e7f2f5fafaa 8190be2ec2d83421067fd6c017180451
    4198b32003223c905602473f39cfb5c4 c1a06126052035e092c0af2ff6abf624 c1a8f910816c4887a73fc2300d5406d6
    c1b12b39003032198c85961092e2e3b1 c1b8851aa4403e081141464fa15be7c2 01c16f219e8442d07eff9c0007340101
    81c9141ca0c342403a013dcd977b3b68 81d0f21d019740c83980403fcc9bebbc c1d9611d1edd44f0487fb0a013e806f9
    81e11b30409336c123019e6e4093aaba 01e8b724e30839c890bfe4600ef0034b 41f14911bf764ae7bdff84bf6a1fe4d9
    81f94e387f5633c989ff67601853c7e6 8200741b84a93ce818ffb5b010e806ce 82097d29be2e3e60e1ffaeb01810071d
    021160297ee63d78da3fc2e018dc07cd 0218fb3f415f2c79d1c1163071ab7a28 82209e2b43a234f8d9bfc91018e8075c
    8228de3cc2112ce1b1028c806f274b79 4230951383de42f7bebfccf0126007ae 82387820c49039e0583f8bdfd893d99b
    0240b416a3194247e700b53fa027ec77 024934113ff94a6fb57faf4e6f3fb36b c2508b24e41a38188bc0cebfe2f7eda6
    0258f110419b4867a33fbda00d6fdf12 82616e3e9e8d3149d703e9ee7987b4d2 0269603cbee531e9be7e5d10509752fc
    c2714d3f3f5b2fb1d9bfb1d01df004a8 c278d222a25d3c28793fd18010d004e1 42812227a0673c30bdffb9301804076c
    8288713384bc2e51363ff6a019b00341 4290dc1742224367f2fffecfe95ffd34 42991123c0d13de08e7fc5b013f00719
    02a0da25622a3ad09affc1a0178c077a 82a87f10846643ff977fe9a00ba405da c2b12118806e45380b3fdd2f94c7e588
    02b947247f823f809c80b5cfa55bf332 42c0e71301da4667c249192fe31f0686 42c9721a7e7247282b3ede9f5273ccde
    c2d13416dff7470ff7c984be7f4ae7d4 82d907346114337152bfcf0017cffe43 42e0cd2422803b1089841b0e878b48d0
    c2e8d22342603bc080840fce65cf43f9 42f146213f85417875bfb44014380692 42f94b1f5f6642c060bfb2f012ac063c
    43012b3f402f2e51d77fccb018480637 c3090335212832e15ac083c00463aea6 c310ce3bc2752cf1a202e4b05c375747
    4318683ce4f62861a2c4784064038c7b 83217625de5c4078b23f96cfd65beb82 c328a81b83653ed81fc07befd1bbf3dc
    83313533ffef3591517fd430101805e0 c338fa3ac1652f219c0199205d03a252 c340da3ba2292d71a27ff0202313fc81
    8349171400ae478fd4bfc68ff5cc0131 c351371fbfe741c861ffb6f01644078a 8358b314031e43cfc7c190ef254bd5c2
    036178157e4e4a67f13fd0400f5c0263 03693a20ffd5412870bfb670152806fd 83708d26040c37809900601ffafbf816
    c378b016a330421fe6bfcf70101406da 83816c3cfe963231c3bf49f02903dc1d c388ad3e63452a19bd7fcc401b2403b3
    4390f82301713d60823fd8f004c7ff5b c399672b3eba3ca0f0fce7ceaac6ea6e 83a08824642f3848850bc87da7fede83
    c3a8d22922613838c680261ffcbbf4a1 03b17c2b1e353d90f0feed7fd097d086 83b88d3024103161117fe39ff703feaa
    c3c160299ee73d68dbbf90200197f7d2 43c88c3484172eb94480562ff11bfbb6 83d0841ca4493cd0280990be7da2f386
    03d9132c40c538c8f43d8abcbe674a6f 03e1152280b93ec0803fbf80101c048b 83e8d73ba23d2d59a18478d082e6e365
    83f10e12a0e6480fc340494efc4bcd73 43f9571cff1c44b044bf1f7f418fc11b c40148185f7d46d80c7fadafff4401eb
    4408a01f03963c7048447e7e9fff8547 0410613ce5252819a1ff9cb0123801de 44191e35c083338964bf9b5fd6cbfaa6
    c420753564a52d614bc04fe019b3f9bf 0429631d7ed544d04bff9df0002c0035 c430f731017734e128bfc1c0194405fa
    c438e12781ff39c8b4c3213ed22f4719 8440ac39634c2d09827e7b4daac75eca 4448d03822692f21783ee130560f4295
    84506a1284ec41f7ac81180fa467f318 c4593728bfe63c58ccffb5000bb7ff5e 44617d3a3e2e3481a4ffacc01bc40629
    c4688837642f2cd9667fa6700a600325 c470ed1301b2469fc308c3e053eabe21 0479022a41323968d8ffe3afd593bb8b
    04806e2c84d13270e18007e013b40231 44887038c4c52b217388f0b04fab140d 4490a727e36b3758b2c196efb96fccee
    4498ab308354325918418dfff083c6d7 84a0a63da3742a39b4001fd00f1fcdb1 44a944107f944b77ae8005601138022f
    c4b145369f8d3499727fac6018e3fbd4 04b96a31bea638e13dbfab60187404be 84c07137e4c12bb169410270202be73d
"""

SEQUENCE_STOP = 1
SEQUENCE_LIMIT_UP = 2
SEQUENCE_LIMIT_DOWN = 3

READY_HIGH = 0
READY_LATE = 1
READY_RANDOM = 2

SAMPLE_WORDS = 256
LOAD_GAP = 30

# matches sent, settings, gaps and pose_ready
# the solver's results come every 59 cycles and at R = 39 every stop falls two or more cycles after one, so a stop
# in the cycle in which a load starts needs the frame less its last match (R = 38)
STOP_RUNS = [
    (153, Registers(), "none", READY_HIGH),
    (153, Registers(), "random", READY_RANDOM),
    (153, Registers(), "random", READY_LATE),
    (153, Registers(seed=1), "random", READY_HIGH),
    (153, Registers(seed=2), "none", READY_RANDOM),
    (152, Registers(seed=1), "none", READY_HIGH),
    (152, Registers(seed=2), "random", READY_LATE),
]


class Frame(NamedTuple):
    sequence: int
    beats: list
    registers: Registers
    gaps: list
    ready: int
    record: PoseRecord
    info: dict


def require(condition, message):
    if not condition:
        sys.exit(f"spine_frames_vectors: {message}")


def modelled(sequence, beats, registers, gaps, ready):
    record, info = run_frame(beats, registers)
    return Frame(sequence, beats, registers, gaps, ready, record, info)


def recorded_beats(count):
    words = [int(word, 16) for word in RECORDED_MATCHES.split()][:count]
    beats = [(1, 0, RECORDED_HEADER)]
    beats += [(0, int(k == len(words) - 1), word) for k, word in enumerate(words)]
    return beats


def blind_beats(scene_seed, ratio, frame, keep):
    """300 matches of a scene, with bx = by = bz = 0 in the first 256 but every keep-th."""
    scene = make_scene(scene_seed, 300, ratio, frame=frame)
    matches = [match if k >= SAMPLE_WORDS or k % keep == 0
               else dataclasses.replace(match, bx=0, by=0, bz=0)
               for k, match in enumerate(scene.matches)]
    return dataclasses.replace(scene, matches=matches).beats()


def random_gaps(beats, seed):
    generator = random.Random(seed)
    return [generator.randint(0, 4) for _ in beats]


def load_gaps(beats):
    """Back to back up to the last sampled match, then LOAD_GAP idle cycles before each."""
    return [LOAD_GAP if k > SAMPLE_WORDS else 0 for k in range(len(beats))]


def stop_frames():
    frames = []
    for run, (count, registers, gaps, ready) in enumerate(STOP_RUNS):
        beats = recorded_beats(count)
        frame_gaps = random_gaps(beats, run) if gaps == "random" else [0] * len(beats)
        frame = modelled(SEQUENCE_STOP, beats, registers, frame_gaps, ready)
        require(frame.info["reason"] == "confidence",
                f"stop run {run} ends on {frame.info['reason']}, so its stop cannot meet a lane load")
        frames.append(frame)
    return frames


def clean_frame(sequence, registers, ready):
    beats = make_scene(51, 100, 1.0, frame=0x2A0 + sequence).beats()
    return modelled(sequence, beats, registers, [0] * len(beats), ready)


def limit_up_frames():
    first = Registers(seed=3, batch_limit=0, refit_iters=0)
    second = dataclasses.replace(first, batch_limit=64)
    beats = blind_beats(41, 0.5, 0x2B2, 4)
    frame = modelled(SEQUENCE_LIMIT_UP, beats, second, load_gaps(beats), READY_HIGH)
    require(frame.info["pairs_rejected"] > 4 * first.limit,
            f"the first hypothesis follows {frame.info['pairs_rejected']} rejected pairs, within the "
            f"previous frame's run of {4 * first.limit}")
    require(frame.record.status != STATUS_NO_HYPOTHESIS and frame.record.count > 0,
            "the second frame gives no pose at its own limit")
    return [clean_frame(SEQUENCE_LIMIT_UP, first, READY_HIGH), frame]


def limit_down_frames():
    first = Registers(seed=1)
    second = dataclasses.replace(first, batch_limit=1)
    beats = blind_beats(40, 0.5, 0x2B3, 4)
    frame = modelled(SEQUENCE_LIMIT_DOWN, beats, second, load_gaps(beats), READY_LATE)
    require(frame.record.status == STATUS_NO_HYPOTHESIS and frame.info["pairs_rejected"] == 4 * second.limit,
            f"the second frame rejects {frame.info['pairs_rejected']} pairs with status {frame.record.status}, "
            f"not {4 * second.limit} with no hypothesis")
    record, _ = run_frame(beats, first)
    require(record.status != STATUS_NO_HYPOTHESIS,
            "the second frame gives no pose at the previous frame's limit either")
    return [clean_frame(SEQUENCE_LIMIT_DOWN, first, READY_LATE), frame]


def main():
    folder = sys.argv[1]
    frames = stop_frames() + limit_up_frames() + limit_down_frames()
    with open(os.path.join(folder, "beats.hex"), "w") as beat_file, \
            open(os.path.join(folder, "frames.hex"), "w") as frame_file, \
            open(os.path.join(folder, "regs.hex"), "w") as register_file, \
            open(os.path.join(folder, "expect.hex"), "w") as expect_file, \
            open(os.path.join(folder, "counters.hex"), "w") as counter_file:
        frame_file.write(f"{len(frames):012x}\n")
        first_beat = 0
        for frame in frames:
            frame_file.write(f"{frame.sequence:02x}{frame.ready:02x}{first_beat:04x}{len(frame.beats):04x}\n")
            first_beat += len(frame.beats)
            for (first, last, word), gap in zip(frame.beats, frame.gaps):
                beat_file.write(f"{(gap << 132) | (first << 129) | (last << 128) | word:036x}\n")
            for value in frame.registers.words():
                register_file.write(f"{value:08x}\n")
            expect_file.write(f"{frame.record.pack():032x}\n")
            counter_file.write(f"{frame.info['hyps_scored']:08x}\n{frame.info['pairs_rejected']:08x}\n")


if __name__ == "__main__":
    main()
