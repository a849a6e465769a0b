# A settings file that asks for an outline at 1.6:1.
set aspect_ratio 1.6
